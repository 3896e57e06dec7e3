module dmb_emit_crossbar #(
  parameter LANES = 4
) (
  input                  clk,
  input                  reset,
  input                  scan_en,

  input  [LANES-1:0]     emit_valid,
  input  [59*LANES-1:0]  emit_descriptor,
  input  [4*LANES-1:0]   emit_bank_enable,
  input  [8*LANES-1:0]   emit_bank_tile,
  output [4*LANES-1:0]   emit_credit_return,

  input  [3:0]           ring_room,
  output [3:0]           write_valid,
  output [255:0]         write_record,
  output                 empty
);

  wire [4*LANES-1:0]  queue_valid;
  wire [4*LANES-1:0]  queue_pop;
  wire [61*4*LANES-1:0] queue_entry;

  wire [4*LANES-1:0]  pop_by_lane;
  reg  [4*LANES-1:0]  credit_flops;

  genvar lane;
  genvar bank;

  // queue of lane l towards bank b sits at index LANES*b + l
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : u_bank_gen
      for (lane = 0; lane < LANES; lane = lane + 1) begin : u_lane_gen
        dmb_emit_queue u_queue (
          .clk        (clk),
          .reset      (reset),
          .scan_en    (scan_en),
          .push       (emit_valid[lane] & emit_bank_enable[4*lane + bank]),
          .push_entry ({emit_descriptor[59*lane +: 59], emit_bank_tile[8*lane + 2*bank +: 2]}),
          .pop        (queue_pop[LANES*bank + lane]),
          .valid      (queue_valid[LANES*bank + lane]),
          .entry      (queue_entry[61*(LANES*bank + lane) +: 61])
        );

        assign pop_by_lane[4*lane + bank] = queue_pop[LANES*bank + lane];
      end

      dmb_emit_writer #(
        .LANES (LANES)
      ) u_writer (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .queue_valid  (queue_valid[LANES*bank +: LANES]),
        .queue_entry  (queue_entry[61*LANES*bank +: 61*LANES]),
        .queue_pop    (queue_pop[LANES*bank +: LANES]),
        .ring_room    (ring_room[bank]),
        .write_valid  (write_valid[bank]),
        .write_record (write_record[64*bank +: 64])
      );
    end
  endgenerate

  // one credit pulse per pop
  always @(posedge clk) begin
    if (reset)
      credit_flops <= {4*LANES{1'b0}};
    else
      credit_flops <= pop_by_lane;
  end

  assign emit_credit_return = credit_flops;
  assign empty              = ~|queue_valid & ~|write_valid;

endmodule
