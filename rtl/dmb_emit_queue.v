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

  reg [3:0]  occupied;
  reg [1:0]  write_slot;
  reg [1:0]  read_slot;
  reg [60:0] entries [0:3];

  // four entries cover the credit loop, so one lane can feed a bank every cycle
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : slot_gen
      wire entry_clk;

      dmb_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push & (write_slot == slot)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entries[slot] <= push_entry;
      end
    end
  endgenerate

  // the lane holds credits, so a push never meets a full queue
  always @(posedge clk) begin
    if (reset) begin
      occupied   <= 4'b0000;
      write_slot <= 2'd0;
      read_slot  <= 2'd0;
    end else begin
      if (push) begin
        occupied[write_slot] <= 1'b1;
        write_slot <= write_slot + 2'd1;
      end
      if (pop) begin
        occupied[read_slot] <= 1'b0;
        read_slot <= read_slot + 2'd1;
      end
    end
  end

  assign valid = occupied[read_slot];
  assign entry = entries[read_slot];

endmodule
