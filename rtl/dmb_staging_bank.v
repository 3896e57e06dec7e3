module dmb_staging_bank (
  input         clk,
  input         reset,
  input         write_valid,
  input  [63:0] write_record,
  input         read,
  output [63:0] read_data,
  output        available,
  output        room
);

  reg [6:0] write_pointer;
  reg [6:0] read_pointer;
  reg [7:0] occupancy;

  dmb_staging_memory u_memory (
    .clk          (clk),
    .read_enable  (read),
    .read_index   (read_pointer),
    .read_data    (read_data),
    .write_enable (write_valid),
    .write_index  (write_pointer),
    .write_data   (write_record)
  );

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      occupancy     <= 8'd0;
    end else begin
      if (write_valid)
        write_pointer <= write_pointer + 7'd1;
      if (read)
        read_pointer <= read_pointer + 7'd1;
      occupancy <= occupancy + {7'd0, write_valid} - {7'd0, read};
    end
  end

  // one record can already sit in the writer flops when the writer takes the next
  assign room      = occupancy < 8'd127;
  assign available = occupancy != 8'd0;

endmodule
