module dmb_vertex_pipeline (
  input      [7:3]  stage_clock,
  input      [95:0] corners,
  input      [9:0]  split_child,
  input      [4:1]  split_reflect,
  input             offset_reflect,
  input      [2:0]  offset_level,
  output reg [20:0] corner_x,
  output reg [20:0] corner_y,
  output reg [21:0] offset_low_x,
  output reg [21:0] offset_high_x,
  output reg [21:0] offset_low_y,
  output reg [21:0] offset_high_y,
  output reg        reflect
);

  // digits are zero above the node level, where child 0 only doubles corner 0,
  // so the steps need no enable

  // level 1 from the base corners
  wire [15:0] base_x0 = corners[15:0];
  wire [15:0] base_y0 = corners[31:16];
  wire [15:0] base_x1 = corners[47:32];
  wire [15:0] base_y1 = corners[63:48];
  wire [15:0] base_x2 = corners[79:64];
  wire [15:0] base_y2 = corners[95:80];
  wire [1:0]  child1 = split_child[1:0];
  wire [15:0] first_x = (child1 == 2'd3) ? base_x1 : base_x0;
  wire [15:0] first_y = (child1 == 2'd3) ? base_y1 : base_y0;
  wire [15:0] second_x = (child1 == 2'd0) ? base_x0 :
                         (child1 == 2'd1) ? base_x1 : base_x2;
  wire [15:0] second_y = (child1 == 2'd0) ? base_y0 :
                         (child1 == 2'd1) ? base_y1 : base_y2;
  wire [1:0]  lowest_x;
  wire [1:0]  highest_x;
  wire [1:0]  lowest_y;
  wire [1:0]  highest_y;

  dmb_corner_order u_order_x (
    .corner0 (base_x0),
    .corner1 (base_x1),
    .corner2 (base_x2),
    .lowest  (lowest_x),
    .highest (highest_x)
  );

  dmb_corner_order u_order_y (
    .corner0 (base_y0),
    .corner1 (base_y1),
    .corner2 (base_y2),
    .lowest  (lowest_y),
    .highest (highest_y)
  );

  reg [16:0] corner3_x;
  reg [16:0] corner3_y;
  reg [16:0] edge3_x1;
  reg [16:0] edge3_x2;
  reg [16:0] edge3_y1;
  reg [16:0] edge3_y2;
  reg [7:0]  order3;
  reg [2:0]  split3;

  always @(posedge stage_clock[3]) begin
    split3 <= {split_reflect[1], split_child[3:2]};
    corner3_x <= {1'b0, first_x} + {1'b0, second_x};
    corner3_y <= {1'b0, first_y} + {1'b0, second_y};
    edge3_x1 <= {1'b0, base_x1} - {1'b0, base_x0};
    edge3_x2 <= {1'b0, base_x2} - {1'b0, base_x0};
    edge3_y1 <= {1'b0, base_y1} - {1'b0, base_y0};
    edge3_y2 <= {1'b0, base_y2} - {1'b0, base_y0};
    order3 <= {highest_y, lowest_y, highest_x, lowest_x};
  end

  // level 2
  wire [17:0] step2_x;
  wire [17:0] step2_y;

  dmb_vertex_step #(.WIDTH(17)) u_step2_x (
    .corner      (corner3_x),
    .edge1       (edge3_x1),
    .edge2       (edge3_x2),
    .child       (split3[1:0]),
    .reflect     (split3[2]),
    .next_corner (step2_x)
  );

  dmb_vertex_step #(.WIDTH(17)) u_step2_y (
    .corner      (corner3_y),
    .edge1       (edge3_y1),
    .edge2       (edge3_y2),
    .child       (split3[1:0]),
    .reflect     (split3[2]),
    .next_corner (step2_y)
  );

  reg [17:0] corner4_x;
  reg [17:0] corner4_y;
  reg [16:0] edge4_x1;
  reg [16:0] edge4_x2;
  reg [16:0] edge4_y1;
  reg [16:0] edge4_y2;
  reg [7:0]  order4;
  reg [2:0]  split4;

  always @(posedge stage_clock[4]) begin
    split4 <= {split_reflect[2], split_child[5:4]};
    corner4_x <= step2_x;
    corner4_y <= step2_y;
    edge4_x1 <= edge3_x1;
    edge4_x2 <= edge3_x2;
    edge4_y1 <= edge3_y1;
    edge4_y2 <= edge3_y2;
    order4 <= order3;
  end

  // level 3
  wire [18:0] step3_x;
  wire [18:0] step3_y;

  dmb_vertex_step #(.WIDTH(18)) u_step3_x (
    .corner      (corner4_x),
    .edge1       (edge4_x1),
    .edge2       (edge4_x2),
    .child       (split4[1:0]),
    .reflect     (split4[2]),
    .next_corner (step3_x)
  );

  dmb_vertex_step #(.WIDTH(18)) u_step3_y (
    .corner      (corner4_y),
    .edge1       (edge4_y1),
    .edge2       (edge4_y2),
    .child       (split4[1:0]),
    .reflect     (split4[2]),
    .next_corner (step3_y)
  );

  reg [18:0] corner5_x;
  reg [18:0] corner5_y;
  reg [16:0] edge5_x1;
  reg [16:0] edge5_x2;
  reg [16:0] edge5_y1;
  reg [16:0] edge5_y2;
  reg [7:0]  order5;
  reg [2:0]  split5;

  always @(posedge stage_clock[5]) begin
    split5 <= {split_reflect[3], split_child[7:6]};
    corner5_x <= step3_x;
    corner5_y <= step3_y;
    edge5_x1 <= edge4_x1;
    edge5_x2 <= edge4_x2;
    edge5_y1 <= edge4_y1;
    edge5_y2 <= edge4_y2;
    order5 <= order4;
  end

  // level 4
  wire [19:0] step4_x;
  wire [19:0] step4_y;

  dmb_vertex_step #(.WIDTH(19)) u_step4_x (
    .corner      (corner5_x),
    .edge1       (edge5_x1),
    .edge2       (edge5_x2),
    .child       (split5[1:0]),
    .reflect     (split5[2]),
    .next_corner (step4_x)
  );

  dmb_vertex_step #(.WIDTH(19)) u_step4_y (
    .corner      (corner5_y),
    .edge1       (edge5_y1),
    .edge2       (edge5_y2),
    .child       (split5[1:0]),
    .reflect     (split5[2]),
    .next_corner (step4_y)
  );

  reg [19:0] corner6_x;
  reg [19:0] corner6_y;
  reg [16:0] edge6_x1;
  reg [16:0] edge6_x2;
  reg [16:0] edge6_y1;
  reg [16:0] edge6_y2;
  reg [7:0]  order6;

  reg [2:0]  split6;
  reg        reflect6;
  reg [2:0]  scale6;

  always @(posedge stage_clock[6]) begin
    split6 <= {split_reflect[4], split_child[9:8]};
    reflect6 <= offset_reflect;
    scale6 <= 3'd5 - offset_level;
    corner6_x <= step4_x;
    corner6_y <= step4_y;
    edge6_x1 <= edge5_x1;
    edge6_x2 <= edge5_x2;
    edge6_y1 <= edge5_y1;
    edge6_y2 <= edge5_y2;
    order6 <= order5;
  end

  // level 5
  wire [20:0] step5_x;
  wire [20:0] step5_y;

  dmb_vertex_step #(.WIDTH(20)) u_step5_x (
    .corner      (corner6_x),
    .edge1       (edge6_x1),
    .edge2       (edge6_x2),
    .child       (split6[1:0]),
    .reflect     (split6[2]),
    .next_corner (step5_x)
  );

  dmb_vertex_step #(.WIDTH(20)) u_step5_y (
    .corner      (corner6_y),
    .edge1       (edge6_y1),
    .edge2       (edge6_y2),
    .child       (split6[1:0]),
    .reflect     (split6[2]),
    .next_corner (step5_y)
  );

  // the extremes are corner 0 plus the lowest and highest base edge, times the
  // child 3 sign and 2 ** (5 - level). a negative sign swaps them, and the
  // inverted offsets get their + 1 as a carry in the box adder
  wire [50:0] edges_x = {edge6_x2, edge6_x1, 17'd0};
  wire [50:0] edges_y = {edge6_y2, edge6_y1, 17'd0};
  wire [1:0]  low_corner_x = reflect6 ? order6[3:2] : order6[1:0];
  wire [1:0]  high_corner_x = reflect6 ? order6[1:0] : order6[3:2];
  wire [1:0]  low_corner_y = reflect6 ? order6[7:6] : order6[5:4];
  wire [1:0]  high_corner_y = reflect6 ? order6[5:4] : order6[7:6];
  wire [16:0] low_edge_x = edges_x[17 * low_corner_x +: 17];
  wire [16:0] high_edge_x = edges_x[17 * high_corner_x +: 17];
  wire [16:0] low_edge_y = edges_y[17 * low_corner_y +: 17];
  wire [16:0] high_edge_y = edges_y[17 * high_corner_y +: 17];
  wire [21:0] scaled_low_x = {{5{low_edge_x[16]}}, low_edge_x} << scale6;
  wire [21:0] scaled_high_x = {{5{high_edge_x[16]}}, high_edge_x} << scale6;
  wire [21:0] scaled_low_y = {{5{low_edge_y[16]}}, low_edge_y} << scale6;
  wire [21:0] scaled_high_y = {{5{high_edge_y[16]}}, high_edge_y} << scale6;

  always @(posedge stage_clock[7]) begin
    corner_x <= step5_x;
    corner_y <= step5_y;
    offset_low_x <= scaled_low_x ^ {22{reflect6}};
    offset_high_x <= scaled_high_x ^ {22{reflect6}};
    offset_low_y <= scaled_low_y ^ {22{reflect6}};
    offset_high_y <= scaled_high_y ^ {22{reflect6}};
    reflect <= reflect6;
  end

endmodule
