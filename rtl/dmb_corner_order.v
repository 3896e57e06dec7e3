module dmb_corner_order (
  input  [15:0] corner0,
  input  [15:0] corner1,
  input  [15:0] corner2,
  output [1:0]  lowest,
  output [1:0]  highest
);

  wire below01 = corner0 < corner1;
  wire below12 = corner1 < corner2;
  wire below02 = corner0 < corner2;

  // ties may pick either corner, the value is the same
  assign lowest = (below01 & below02) ? 2'd0 :
                  below12 ? 2'd1 : 2'd2;
  assign highest = (!below01 & !below02) ? 2'd0 :
                   !below12 ? 2'd1 : 2'd2;

endmodule
