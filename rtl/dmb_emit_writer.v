module dmb_emit_writer #(
  parameter LANES = 4
) (
  input                  clk,
  input                  reset,
  input                  scan_en,
  input  [LANES-1:0]     queue_valid,
  input  [61*LANES-1:0]  queue_entry,
  output [LANES-1:0]     queue_pop,
  input                  ring_room,
  output                 write_valid,
  output [63:0]          write_record
);

  reg [LANES-1:0] last_grant;
  reg [LANES-1:0] grant;
  reg [LANES-1:0] after_last;
  reg [60:0]      selected;
  reg             write_flop;
  reg [63:0]      record_flops;

  // round robin, starting after the lane served last
  always @* begin : round_robin
    integer lane;
    reg     passed;
    reg     found_after;
    reg     found_any;
    passed = 1'b0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      after_last[lane] = passed;
      passed = passed | last_grant[lane];
    end
    grant = {LANES{1'b0}};
    found_after = 1'b0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (queue_valid[lane] & after_last[lane] & ~found_after) begin
        grant[lane] = 1'b1;
        found_after = 1'b1;
      end
    end
    found_any = found_after;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (queue_valid[lane] & ~found_any) begin
        grant[lane] = 1'b1;
        found_any = 1'b1;
      end
    end
  end

  always @* begin : entry_select
    integer lane;
    selected = 61'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (grant[lane])
        selected = queue_entry[61*lane +: 61];
    end
  end

  wire [LANES-1:0] pop = grant & {LANES{ring_room}};
  wire             take = |pop;

  always @(posedge clk) begin
    if (reset) begin
      last_grant <= {{LANES-1{1'b0}}, 1'b1};
      write_flop <= 1'b0;
    end else begin
      write_flop <= take;
      if (take)
        last_grant <= grant;
    end
  end

  // record assembly
  wire [58:0] descriptor = selected[60:2];
  wire [1:0]  tile_select = selected[1:0];
  wire [6:0]  origin_x = descriptor[6:0];
  wire [6:0]  origin_y = descriptor[13:7];
  wire [7:0]  bound_min = descriptor[21:14];
  wire [7:0]  bound_max = descriptor[29:22];
  wire [9:0]  path = descriptor[39:30];
  wire [2:0]  level = descriptor[42:40];
  wire [15:0] tag = descriptor[58:43];
  wire [6:0]  tile_x = origin_x + {6'd0, tile_select[0]};
  wire [6:0]  tile_y = origin_y + {6'd0, tile_select[1]};

  wire record_clk;

  dmb_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always @(posedge record_clk) begin
    record_flops <= {2'b01, tag, tile_y, tile_x, level, path, 3'b000, bound_max, bound_min};
  end

  assign queue_pop    = pop;
  assign write_valid  = write_flop;
  assign write_record = record_flops;

endmodule
