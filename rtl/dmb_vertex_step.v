module dmb_vertex_step #(
  parameter WIDTH = 17
) (
  input  [WIDTH-1:0] corner,
  input  [16:0]      edge1,
  input  [16:0]      edge2,
  input  [1:0]       child,
  input              reflect,
  output [WIDTH:0]   next_corner
);

  // corner 0 of child c is 2 * p0 + s * (c[0] * e1 + c[1] * e2) in the next
  // level's unit. the edges never change, and s flips at child 3
  wire [16:0]    step1 = child[0] ? edge1 ^ {17{reflect}} : 17'd0;
  wire [16:0]    step2 = child[1] ? edge2 ^ {17{reflect}} : 17'd0;
  wire [WIDTH:0] doubled = {corner, child[0] & reflect};
  wire [WIDTH:0] extended1 = {{(WIDTH - 16){step1[16]}}, step1};
  wire [WIDTH:0] extended2 = {{(WIDTH - 16){step2[16]}}, step2};

  // carry save, with the second negation carry in the free low bit
  wire [WIDTH:0] partial = doubled ^ extended1 ^ extended2;
  wire [WIDTH-1:0] majority = (doubled[WIDTH-1:0] & extended1[WIDTH-1:0]) |
                              (doubled[WIDTH-1:0] & extended2[WIDTH-1:0]) |
                              (extended1[WIDTH-1:0] & extended2[WIDTH-1:0]);

  assign next_corner = partial + {majority, child[1] & reflect};

endmodule
