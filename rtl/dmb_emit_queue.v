module dmb_emit_queue (
  input         clk,
  input         reset,
  input         scan_en,
  input         push,
  input  [60:0] push_entry,
  input         pop,
  output        valid,
  output [60:0] entry
);

  reg [1:0]  occupied;
  reg        write_slot;
  reg        read_slot;
  reg [60:0] entry0;
  reg [60:0] entry1;

  wire entry0_clk;
  wire entry1_clk;

  dmb_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (push & ~write_slot),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  dmb_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (push & write_slot),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    entry0 <= push_entry;
  end

  always @(posedge entry1_clk) begin
    entry1 <= push_entry;
  end

  // the lane holds credits, so a push never meets a full queue
  always @(posedge clk) begin
    if (reset) begin
      occupied   <= 2'b00;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      if (push) begin
        occupied[write_slot] <= 1'b1;
        write_slot <= ~write_slot;
      end
      if (pop) begin
        occupied[read_slot] <= 1'b0;
        read_slot <= ~read_slot;
      end
    end
  end

  assign valid = occupied[read_slot];
  assign entry = read_slot ? entry1 : entry0;

endmodule
