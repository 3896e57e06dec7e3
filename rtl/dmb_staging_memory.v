module dmb_staging_memory (
  input         clk,
  input         read_enable,
  input  [6:0]  read_index,
  output [63:0] read_data,
  input         write_enable,
  input  [6:0]  write_index,
  input  [63:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_index),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_index),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
