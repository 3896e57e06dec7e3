module dmb_reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output reset_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan shift must not see the reset move
  assign reset_n = stage2 | test_mode;

endmodule
