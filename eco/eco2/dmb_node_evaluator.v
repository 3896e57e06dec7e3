module dmb_node_evaluator (
  input             clk,
  input             reset,
  input      [10:7] stage_clock,
  input      [15:0] bound6,
  input      [15:0] direction6,
  input      [15:0] tag6,
  input      [2:0]  block6,
  input             lost6,
  input             granted6,
  input      [20:0] corner_x,
  input      [20:0] corner_y,
  input      [21:0] offset_low_x,
  input      [21:0] offset_high_x,
  input      [21:0] offset_low_y,
  input      [21:0] offset_high_y,
  input             reflect,
  input      [6:0]  width_tiles_m1,
  input      [6:0]  height_tiles_m1,
  input             tile_cursor_valid,
  input      [6:0]  tile_cursor_x,
  input      [6:0]  tile_cursor_y,
  input             decide_busy,
  input             decide_leaf,
  input      [3:0]  emit_credit_return,
  output reg        emit_valid,
  output reg [3:0]  emit_bank_enable,
  output reg [7:0]  emit_bank_tile,
  output reg [15:0] emit_tag,
  output reg [15:0] emit_bound,
  output reg [6:0]  emit_origin_x,
  output reg [6:0]  emit_origin_y,
  output reg        finish_refine,
  output reg        finish_consume,
  output reg        finish_advance,
  output reg [6:0]  next_cursor_x,
  output reg [6:0]  next_cursor_y,
  output reg [2:0]  finish_block,
  output reg [31:0] pass_count,
  output            request_aged
);

  // stage 6 products
  // both products are registered and the order is chosen in stage 7, which
  // keeps the bound compare out of the multiplier path; a minimum above its
  // maximum is legal and a negative direction reverses the products
  wire [7:0] bound_min = bound6[7:0];
  wire [7:0] bound_max = bound6[15:8];
  wire       ordered = {!bound_min[7], bound_min[6:0]} <= {!bound_max[7], bound_max[6:0]};
  wire [15:0] direction_x = {{8{direction6[7]}}, direction6[7:0]};
  wire [15:0] direction_y = {{8{direction6[15]}}, direction6[15:8]};

  // signed 8 x 8 products as the low half of sign-extended operands
  wire [15:0] product_min_x = {{8{bound_min[7]}}, bound_min} * direction_x;
  wire [15:0] product_max_x = {{8{bound_max[7]}}, bound_max} * direction_x;
  wire [15:0] product_min_y = {{8{bound_min[7]}}, bound_min} * direction_y;
  wire [15:0] product_max_y = {{8{bound_max[7]}}, bound_max} * direction_y;

  reg [15:0] scaled_min_x;
  reg [15:0] scaled_max_x;
  reg [15:0] scaled_min_y;
  reg [15:0] scaled_max_y;
  reg        forward_x;
  reg        forward_y;
  reg [15:0] bound7;
  reg [15:0] tag7;
  reg [2:0]  block7;
  reg        lost7;
  reg        granted7;

  always @(posedge stage_clock[7]) begin
    scaled_min_x <= product_min_x;
    scaled_max_x <= product_max_x;
    scaled_min_y <= product_min_y;
    scaled_max_y <= product_max_y;
    forward_x <= ordered ^ direction6[7];
    forward_y <= ordered ^ direction6[15];
    bound7 <= bound6;
    tag7 <= tag6;
    block7 <= block6;
    lost7 <= lost6;
    granted7 <= granted6;
  end

  // stage 7 box
  wire [15:0] extent_low_x = forward_x ? scaled_min_x : scaled_max_x;
  wire [15:0] extent_high_x = forward_x ? scaled_max_x : scaled_min_x;
  wire [15:0] extent_low_y = forward_y ? scaled_min_y : scaled_max_y;
  wire [15:0] extent_high_y = forward_y ? scaled_max_y : scaled_min_y;

  reg [22:0] box_low_x;
  reg [22:0] box_high_x;
  reg [22:0] box_low_y;
  reg [22:0] box_high_y;
  reg [15:0] bound8;
  reg [15:0] tag8;
  reg [2:0]  block8;
  reg        lost8;
  reg        granted8;

  // the reflect carry completes the inverted offsets
  always @(posedge stage_clock[8]) begin
    box_low_x <= {2'b00, corner_x} + {offset_low_x[21], offset_low_x} + {{2{extent_low_x[15]}}, extent_low_x, 4'b0000, reflect};
    box_high_x <= {2'b00, corner_x} + {offset_high_x[21], offset_high_x} + {{2{extent_high_x[15]}}, extent_high_x, 4'b0000, reflect};
    box_low_y <= {2'b00, corner_y} + {offset_low_y[21], offset_low_y} + {{2{extent_low_y[15]}}, extent_low_y, 4'b0000, reflect};
    box_high_y <= {2'b00, corner_y} + {offset_high_y[21], offset_high_y} + {{2{extent_high_y[15]}}, extent_high_y, 4'b0000, reflect};
    bound8 <= bound7;
    tag8 <= tag7;
    block8 <= block7;
    lost8 <= lost7;
    granted8 <= granted7;
  end

  // stage 8 cull, clamp and tiles
  wire       beyond_x = !box_low_x[22] & (box_low_x[21:14] > {1'b0, width_tiles_m1});
  wire       beyond_y = !box_low_y[22] & (box_low_y[21:14] > {1'b0, height_tiles_m1});
  wire       cull = box_high_x[22] | box_high_y[22] | beyond_x | beyond_y;
  wire       clip_x = box_high_x[21:14] > {1'b0, width_tiles_m1};
  wire       clip_y = box_high_y[21:14] > {1'b0, height_tiles_m1};
  wire [6:0] tile_low_x = box_low_x[22] ? 7'd0 : box_low_x[20:14];
  wire [6:0] tile_low_y = box_low_y[22] ? 7'd0 : box_low_y[20:14];
  wire [6:0] tile_high_x = clip_x ? width_tiles_m1 : box_high_x[20:14];
  wire [6:0] tile_high_y = clip_y ? height_tiles_m1 : box_high_y[20:14];
  wire       straddle = (tile_low_x != tile_high_x) | (tile_low_y != tile_high_y);

  // group origin and what is left of the range
  wire [6:0] origin_x = tile_cursor_valid ? tile_cursor_x : tile_low_x;
  wire [6:0] origin_y = tile_cursor_valid ? tile_cursor_y : tile_low_y;
  wire [6:0] span_x = tile_high_x - origin_x;
  wire [6:0] span_y = tile_high_y - origin_y;

  // box size in pixels
  wire [22:0] size_x = box_high_x - box_low_x;
  wire [22:0] size_y = box_high_y - box_low_y;

  reg        cull9;
  reg        straddle9;
  reg [6:0]  origin9_x;
  reg [6:0]  origin9_y;
  reg [6:0]  tile9_low_x;
  reg        wide9;
  reg        tall9;
  reg        more9_x;
  reg        more9_y;
  reg [15:0] bound9;
  reg [15:0] tag9;
  reg [2:0]  block9;
  reg        lost9;
  reg        granted9;

  // kept through synthesis as the hook of the small-node early emit, which
  // compares them with early_emit_size. without keep they are removed, and
  // rebuilding them would not fit that change's cell budget
  (* keep *) reg [7:0] box_width;
  (* keep *) reg [7:0] box_height;

  always @(posedge stage_clock[9]) begin
    cull9 <= cull;
    straddle9 <= straddle;
    origin9_x <= origin_x;
    origin9_y <= origin_y;
    tile9_low_x <= tile_low_x;
    wide9 <= span_x != 7'd0;
    tall9 <= span_y != 7'd0;
    more9_x <= span_x[6:1] != 6'd0;
    more9_y <= span_y[6:1] != 6'd0;
    bound9 <= bound8;
    tag9 <= tag8;
    block9 <= block8;
    lost9 <= lost8;
    granted9 <= granted8;
    box_width <= (size_x[21:17] != 5'd0) ? 8'd255 : size_x[16:9];
    box_height <= (size_y[21:17] != 5'd0) ? 8'd255 : size_y[16:9];
  end

  // stage 9 decision
  reg [1:0] rotation;
  reg [11:0] credit;

  wire evaluated = decide_busy & !lost9;
  wire emit_node = !cull9 & (!straddle9 | decide_leaf);
  wire refine_node = !cull9 & straddle9 & !decide_leaf;
  wire last_group = !more9_x & !more9_y;

  // records of a pass go to banks rotation, rotation + 1, ... in tile order
  wire [3:0] bank_need;
  wire [7:0] bank_tile;
  wire [3:0] bank_ready;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire [1:0] position = bank - rotation;

      assign bank_need[bank] = (position == 2'd0) |
                               ((position == 2'd1) & (wide9 | tall9)) |
                               (position[1] & wide9 & tall9);
      assign bank_tile[2 * bank + 1] = position[1] | (position[0] & !wide9);
      assign bank_tile[2 * bank] = position[0] & wide9;
      assign bank_ready[bank] = !bank_need[bank] | (credit[3 * bank +: 3] != 3'd0);
    end
  endgenerate

  wire       emit_pass = evaluated & emit_node & (bank_ready == 4'b1111);
  wire       refine_pass = evaluated & refine_node & granted9;
  wire       cull_pass = evaluated & cull9;
  wire [1:0] rotation_step = {wide9 ^ tall9, !wide9 & !tall9};
  wire [3:0] bank_used = bank_need & {4{emit_pass}};

  always @(posedge clk) begin
    if (reset) begin
      rotation <= 2'd0;
      credit <= {4{3'd4}};
      pass_count <= 32'd0;
      emit_valid <= 1'b0;
      emit_bank_enable <= 4'd0;
    end else begin
      if (emit_pass)
        rotation <= rotation + rotation_step;
      credit[2:0] <= credit[2:0] + {2'b00, emit_credit_return[0]} - {2'b00, bank_used[0]};
      credit[5:3] <= credit[5:3] + {2'b00, emit_credit_return[1]} - {2'b00, bank_used[1]};
      credit[8:6] <= credit[8:6] + {2'b00, emit_credit_return[2]} - {2'b00, bank_used[2]};
      credit[11:9] <= credit[11:9] + {2'b00, emit_credit_return[3]} - {2'b00, bank_used[3]};
      if (emit_pass | refine_pass)
        pass_count <= pass_count + 32'd1;
      emit_valid <= emit_pass;
      emit_bank_enable <= bank_used;
    end
  end

  // aged bit of every context, bit k for the token in stage k
  // an evaluated pass leaves it set only for a node that must be refined and
  // was refused, and a pass that lost the store port made no request and keeps it
  // odd bits hold the bit inverted, so that each flop loads the inverted
  // output of the one before it and the ring maps to flops alone
  // the ring has no reset. a context without a token clears its bit in stage
  // 9, and every context passes stage 9 before its first token is taken in
  // stage 0, because no token is taken in the first three cycles after a reset
  reg [11:0] aged_ring;

  wire aged_next = decide_busy & (lost9 ? !aged_ring[9] : refine_node & !granted9);

  always @(posedge clk) begin
    aged_ring <= {~aged_ring[10], aged_next, ~aged_ring[8:0], ~aged_ring[11]};
  end

  assign request_aged = !aged_ring[3];

  // stage 10 emit and outcome
  always @(posedge stage_clock[10]) begin
    emit_bank_tile <= bank_tile;
    emit_tag <= tag9;
    emit_bound <= bound9;
    emit_origin_x <= origin9_x;
    emit_origin_y <= origin9_y;
    finish_refine <= refine_pass;
    finish_consume <= cull_pass | (emit_pass & last_group);
    finish_advance <= emit_pass & !last_group;
    next_cursor_x <= more9_x ? origin9_x + 7'd2 : tile9_low_x;
    next_cursor_y <= more9_x ? origin9_y : origin9_y + 7'd2;
    finish_block <= block9;
  end

endmodule
