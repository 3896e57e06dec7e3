module dmb_packer (
  input          clk,
  input          reset,
  input          scan_en,

  input  [3:0]   ring_available,
  output [3:0]   ring_read,
  input  [255:0] ring_data,

  input          control_valid,
  input  [63:0]  control_record,
  input          control_marker,
  output         control_taken,

  input          beat_ready,
  output         beat_valid,
  output [255:0] beat_data,
  output         beat_marker,

  output [2:0]   records_sent,
  output         empty
);

  reg  [3:0]   staged;
  reg  [3:0]   head_valid;
  reg  [255:0] head_record;
  reg  [31:0]  batch_records;

  wire send_control = beat_ready & control_valid;
  wire send_tiles   = beat_ready & ~control_valid & |head_valid;

  wire [3:0] consumed  = head_valid & {4{beat_ready & ~control_valid}};
  wire [3:0] head_free = ~head_valid | consumed;
  wire [3:0] head_load = staged & head_free;

  // the macro output holds a staged record until the head takes it
  assign ring_read = ring_available & (~staged | head_free);

  genvar bank;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : u_head_gen
      wire head_clk;

      dmb_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load[bank]),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
      );

      always @(posedge head_clk) begin
        head_record[64*bank +: 64] <= ring_data[64*bank +: 64];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      staged     <= 4'd0;
      head_valid <= 4'd0;
    end else begin
      staged     <= ring_read | (staged & ~head_load);
      head_valid <= head_load | (head_valid & ~consumed);
    end
  end

  wire [2:0] sent_count = {2'd0, consumed[0]} + {2'd0, consumed[1]} + {2'd0, consumed[2]} + {2'd0, consumed[3]};

  // tile records since the last marker
  always @(posedge clk) begin
    if (reset)
      batch_records <= 32'd0;
    else if (send_control & control_marker)
      batch_records <= 32'd0;
    else
      batch_records <= batch_records + {29'd0, sent_count};
  end

  wire [63:0] control_beat_record = control_marker ? {control_record[63:32], batch_records} : control_record;

  wire [255:0] tile_beat;

  assign tile_beat[63:0]    = head_record[63:0] & {64{head_valid[0]}};
  assign tile_beat[127:64]  = head_record[127:64] & {64{head_valid[1]}};
  assign tile_beat[191:128] = head_record[191:128] & {64{head_valid[2]}};
  assign tile_beat[255:192] = head_record[255:192] & {64{head_valid[3]}};

  assign control_taken = send_control;
  assign beat_valid    = send_control | send_tiles;
  assign beat_data     = control_valid ? {192'd0, control_beat_record} : tile_beat;
  assign beat_marker   = control_valid & control_marker;
  assign records_sent  = sent_count;
  assign empty         = ~|staged & ~|head_valid;

endmodule
