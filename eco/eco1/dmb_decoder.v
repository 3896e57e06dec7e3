module dmb_decoder #(
  parameter LANES = 4
) (
  input                  clk,
  input                  reset,
  input                  reset_n,
  input                  scan_en,

  input                  packet_valid,
  input  [255:0]         packet_data,
  output                 packet_take,
  input                  input_busy,

  output                 triangle_accept,
  input                  distributor_ready,
  input                  distributor_empty,
  input  [LANES-1:0]     retire_valid,
  input  [3*LANES-1:0]   retire_block,

  input  [LANES-1:0]     lane_idle,
  input  [32*LANES-1:0]  pass_count,
  output [95:0]          root_bounds,
  output [6:0]           width_tiles_m1,
  output [6:0]           height_tiles_m1,
  output [3:0]           early_emit_size,

  output [2:0]           load_enable,
  output [32:0]          load_address,
  output [191:0]         load_data,

  output                 control_valid,
  output [63:0]          control_record,
  output                 control_marker,
  input                  control_taken,

  input                  binning_empty,
  input                  output_empty,
  input  [2:0]           records_sent,
  input                  marker_done,
  output [3:0]           cp_status
);

  localparam [3:0] TYPE_TRIANGLE  = 4'd1;
  localparam [3:0] TYPE_LOAD      = 4'd2;
  localparam [3:0] TYPE_CONFIG    = 4'd3;
  localparam [3:0] TYPE_READ      = 4'd4;
  localparam [3:0] TYPE_BATCH_END = 4'd5;

  localparam [31:0] ID_VALUE = 32'h7DB00100 + LANES;

  // packet fields
  wire [3:0]   packet_type     = packet_data[255:252];
  wire [2:0]   triangle_block  = packet_data[130:128];
  wire [191:0] load_words      = packet_data[191:0];
  wire [15:0]  load_root       = packet_data[207:192];
  wire         load_root_set   = packet_data[208];
  wire [1:0]   load_count      = packet_data[211:210];
  wire [8:0]   load_offset     = packet_data[224:216];
  wire [2:0]   load_block      = packet_data[230:228];
  wire [7:0]   read_address    = packet_data[7:0];
  wire [15:0]  read_tag        = packet_data[23:8];
  wire [15:0]  batch_tag       = packet_data[15:0];

  wire is_triangle  = packet_type == TYPE_TRIANGLE;
  wire is_load      = packet_type == TYPE_LOAD;
  wire is_config    = packet_type == TYPE_CONFIG;
  wire is_read      = packet_type == TYPE_READ;
  wire is_batch_end = packet_type == TYPE_BATCH_END;

  // state
  reg  [5:0]   resident;
  reg  [95:0]  root_bound_flops;
  reg  [6:0]   width_flop;
  reg  [6:0]   height_flop;
  reg  [3:0]   early_emit_flop;
  reg  [9*6-1:0] slot_count;
  reg  [31:0]  triangle_counter;
  reg  [31:0]  dropped_counter;
  reg  [31:0]  record_counter;
  reg          accept_flop;
  reg          binning_empty_flop;
  reg          control_valid_flop;
  reg          control_marker_flop;
  reg          marker_pending_flop;
  reg          output_empty_flop;
  reg  [63:0]  control_record_flop;
  reg  [2:0]   load_enable_flop;
  reg  [32:0]  load_address_flop;
  reg  [191:0] load_data_flop;
  reg          idle_flop;
  reg          done_flop;
  reg          error_flop;
  reg          load_wait_flop;

  wire [3:0]   status_flops = {load_wait_flop, error_flop, done_flop, idle_flop};

  // hold conditions
  reg          slot_free;
  reg          resident_hit;

  always @* begin : slot_lookup
    integer slot;
    slot_free = 1'b0;
    resident_hit = 1'b0;
    for (slot = 0; slot < 6; slot = slot + 1) begin
      if (load_block == slot[2:0])
        slot_free = slot_count[9*slot +: 9] == 9'd0;
      if (triangle_block == slot[2:0])
        resident_hit = resident[slot];
    end
  end

  wire load_valid_block = load_block < 3'd6;
  wire triangle_drop    = ~resident_hit;
  wire control_free     = ~control_valid_flop | control_taken;
  // packets behind a batch end wait from its take until its marker has been
  // transferred at the output port
  wire marker_hold      = marker_pending_flop;

  reg go;

  always @* begin
    case (packet_type)
      TYPE_TRIANGLE:  go = triangle_drop | distributor_ready;
      TYPE_LOAD:      go = ~load_valid_block | slot_free;
      TYPE_CONFIG:    go = (&lane_idle) & distributor_empty;
      TYPE_READ:      go = control_free;
      // the empty flags are a cycle old: accept_flop covers a triangle taken in
      // the last cycle, and control_free a response that the packer takes now
      TYPE_BATCH_END: go = binning_empty_flop & output_empty_flop & ~accept_flop & control_free;
      default:        go = 1'b1;
    endcase
  end

  assign packet_take = packet_valid & ~marker_hold & go;

  wire take_triangle = packet_take & is_triangle;
  wire take_load     = packet_take & is_load;
  wire take_config   = packet_take & is_config;
  wire take_read     = packet_take & is_read;
  wire take_batch    = packet_take & is_batch_end;

  assign triangle_accept = take_triangle & ~triangle_drop;

  wire triangle_dropped = take_triangle & triangle_drop;

  // pyramid load addresses
  reg [10:0] slot_base;

  always @* begin
    case (load_block)
      3'd1:    slot_base = 11'd341;
      3'd2:    slot_base = 11'd682;
      3'd3:    slot_base = 11'd1023;
      3'd4:    slot_base = 11'd1364;
      3'd5:    slot_base = 11'd1705;
      default: slot_base = 11'd0;
    endcase
  end

  wire [10:0] word_base  = slot_base + {2'b00, load_offset};
  wire [10:0] word_plus1 = word_base + 11'd1;
  wire [10:0] word_plus2 = word_base + 11'd2;

  wire [2:0] word_enable;

  assign word_enable[0] = load_valid_block & (load_count > 2'd0) & (load_offset <= 9'd340);
  assign word_enable[1] = load_valid_block & (load_count > 2'd1) & (load_offset <= 9'd339);
  assign word_enable[2] = load_valid_block & (load_count > 2'd2) & (load_offset <= 9'd338);

  wire load_clk;

  dmb_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (take_load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always @(posedge load_clk) begin
    load_address_flop <= {word_plus2, word_plus1, word_base};
    load_data_flop    <= load_words;
  end

  always @(posedge clk) begin
    if (reset)
      load_enable_flop <= 3'b000;
    else
      load_enable_flop <= word_enable & {3{take_load}};
  end

  // resident flags, level-0 bounds and configuration
  always @(posedge clk) begin : resident_update
    integer slot;
    if (reset) begin
      resident    <= 6'd0;
      width_flop  <= 7'h7F;
      height_flop <= 7'h7F;
      early_emit_flop <= 4'd0;
    end else begin
      for (slot = 0; slot < 6; slot = slot + 1) begin
        if (take_load & load_root_set & (load_block == slot[2:0]))
          resident[slot] <= 1'b1;
      end
      if (take_config) begin
        width_flop  <= packet_data[6:0];
        height_flop <= packet_data[14:8];
        early_emit_flop <= packet_data[19:16];
      end
    end
  end

  // bank words survive reset, so the bounds are guarded by the resident flags instead of a reset
  always @(posedge clk) begin : root_update
    integer slot;
    for (slot = 0; slot < 6; slot = slot + 1) begin
      if (take_load & load_root_set & (load_block == slot[2:0]))
        root_bound_flops[16*slot +: 16] <= load_root;
    end
  end

  // triangles per slot
  reg [9*6-1:0] slot_count_next;
  reg [3:0]     retire_sum;

  always @* begin : slot_count_update
    integer slot;
    integer lane;
    for (slot = 0; slot < 6; slot = slot + 1) begin
      retire_sum = 4'd0;
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        if (retire_valid[lane] & (retire_block[3*lane +: 3] == slot[2:0]))
          retire_sum = retire_sum + 4'd1;
      end
      slot_count_next[9*slot +: 9] = slot_count[9*slot +: 9] + {8'd0, triangle_accept & (triangle_block == slot[2:0])} - {5'd0, retire_sum};
    end
  end

  always @(posedge clk) begin
    if (reset)
      slot_count <= {9*6{1'b0}};
    else
      slot_count <= slot_count_next;
  end

  // counters
  always @(posedge clk) begin
    if (reset) begin
      triangle_counter <= 32'd0;
      dropped_counter  <= 32'd0;
      record_counter   <= 32'd0;
    end else begin
      if (triangle_accept)
        triangle_counter <= triangle_counter + 32'd1;
      if (triangle_dropped)
        dropped_counter <= dropped_counter + 32'd1;
      record_counter <= record_counter + {29'd0, records_sent};
    end
  end

  // register read
  reg [31:0] read_value;

  always @* begin : read_select
    integer lane;
    case (read_address)
      8'h00:   read_value = ID_VALUE;
      8'h01:   read_value = {12'd0, early_emit_flop, 1'b0, height_flop, 1'b0, width_flop};
      8'h02:   read_value = {26'd0, resident};
      8'h03:   read_value = triangle_counter;
      8'h04:   read_value = dropped_counter;
      8'h05:   read_value = record_counter;
      8'h06:   read_value = {28'd0, status_flops};
      default: read_value = 32'd0;
    endcase
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (read_address == 8'h10 + lane[7:0])
        read_value = pass_count[32*lane +: 32];
    end
  end

  // response and marker slot
  wire control_load = take_read | take_batch;
  wire control_clk;

  dmb_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_load),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // the packer fills in the record count of a marker
  always @(posedge control_clk) begin
    if (is_read)
      control_record_flop <= {2'b10, read_tag, 6'd0, read_address, read_value};
    else
      control_record_flop <= {2'b11, batch_tag, 46'd0};
  end

  always @(posedge clk) begin
    if (reset) begin
      control_valid_flop  <= 1'b0;
      control_marker_flop <= 1'b0;
    end else if (control_load) begin
      control_valid_flop  <= 1'b1;
      control_marker_flop <= is_batch_end;
    end else if (control_taken) begin
      control_valid_flop  <= 1'b0;
      control_marker_flop <= 1'b0;
    end
  end

  // emptiness and sideband
  always @(posedge clk) begin
    if (reset) begin
      accept_flop        <= 1'b0;
      binning_empty_flop <= 1'b0;
      output_empty_flop  <= 1'b0;
      marker_pending_flop <= 1'b0;
      idle_flop          <= 1'b0;
      done_flop          <= 1'b0;
      error_flop         <= 1'b0;
      load_wait_flop     <= 1'b0;
    end else begin
      accept_flop        <= triangle_accept;
      binning_empty_flop <= binning_empty;
      output_empty_flop  <= output_empty;
      if (take_batch)
        marker_pending_flop <= 1'b1;
      else if (marker_done)
        marker_pending_flop <= 1'b0;
      idle_flop          <= ~input_busy & ~control_valid_flop & binning_empty & output_empty;
      done_flop          <= marker_done;
      // a load behind a batch end is not decoded, nor shown, before the marker is sent
      load_wait_flop     <= packet_valid & is_load & ~packet_take & ~marker_hold;
      if (triangle_dropped)
        error_flop <= 1'b1;
    end
  end

  assign root_bounds     = root_bound_flops;
  assign width_tiles_m1  = width_flop;
  assign height_tiles_m1 = height_flop;
  assign early_emit_size = early_emit_flop;
  assign load_enable     = load_enable_flop;
  assign load_address    = load_address_flop;
  assign load_data       = load_data_flop;
  assign control_valid   = control_valid_flop;
  assign control_record  = control_record_flop;
  assign control_marker  = control_marker_flop;
  assign cp_status       = status_flops & {4{reset_n}};

endmodule
