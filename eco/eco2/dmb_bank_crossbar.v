module dmb_bank_crossbar #(
  parameter LANES = 4
) (
  input                  clk,
  input                  reset,
  input                  scan_en,

  input  [2:0]           load_enable,
  input  [32:0]          load_address,
  input  [191:0]         load_data,

  input  [LANES-1:0]     request_valid,
  input  [11*LANES-1:0]  request_word,
  input  [LANES-1:0]     request_aged,
  output [LANES-1:0]     response_granted,
  output [64*LANES-1:0]  response_data
);

  reg  [LANES-1:0]   grant_stage1;
  reg  [LANES-1:0]   grant_stage2;
  reg  [3*LANES-1:0] bank_stage1;
  reg  [3*LANES-1:0] bank_stage2;
  reg  [7:0]         read_stage1;

  wire [7:0]         read_valid;
  wire [64*8-1:0]    bank_data;

  wire [7:0]             bank_write;
  reg  [LANES-1:0]       unbeaten;
  reg  [LANES-1:0]       won_grant;
  reg  [4*LANES-1:0]     refusal_count;
  reg  [4:0]             rotation_cycle;
  reg  [LANES-1:0]       aged_first;
  reg  [LANES-1:0]       lane_aged;
  reg  [LANES*LANES-1:0] lane_ahead;

  // aged requests
  // a request is aged when its token was refused on its last pass or when its
  // lane has been refused in 8 consecutive cycles
  always @* begin : aged_select
    integer lane;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      lane_aged[lane] = request_aged[lane] | refusal_count[4*lane + 3];
    end
  end

  // lane order
  // aged lanes from the rotation start (aged_first set), then the aged lanes
  // below it, then every other lane from lane 0
  always @* begin : lane_order
    integer lane;
    integer other;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      for (other = 0; other < LANES; other = other + 1) begin
        if (other > lane)
          lane_ahead[LANES*lane + other] = ~(lane_aged[other] & (~lane_aged[lane] | (aged_first[other] & ~aged_first[lane])));
        else if (other < lane)
          lane_ahead[LANES*lane + other] = lane_aged[lane] & (~lane_aged[other] | (aged_first[lane] & ~aged_first[other]));
        else
          lane_ahead[LANES*lane + other] = 1'b0;
      end
    end
  end

  // grants
  // a request ahead of every other request at its bank wins it, and a request
  // for the same bank and word as a winner shares the read. the grants need
  // no winner's index, so they do not wait for the arbiters' priority chains
  always @* begin : grant_select
    integer lane;
    integer other;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      unbeaten[lane] = request_valid[lane];
      for (other = 0; other < LANES; other = other + 1) begin
        if (other != lane)
          unbeaten[lane] = unbeaten[lane] & ~(request_valid[other] & lane_ahead[LANES*other + lane] &
            (request_word[11*other +: 3] == request_word[11*lane +: 3]));
      end
    end
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      won_grant[lane] = unbeaten[lane];
      for (other = 0; other < LANES; other = other + 1) begin
        if (other != lane)
          won_grant[lane] = won_grant[lane] | (unbeaten[other] &
            (request_word[11*other +: 11] == request_word[11*lane +: 11]));
      end
      won_grant[lane] = won_grant[lane] & request_valid[lane] & ~bank_write[request_word[11*lane +: 3]];
    end
  end

  // the grants after reset, the D net of grant_stage1 in the base netlist. a
  // kit buffer keeps the net through synthesis for the ECO and stops synthesis
  // from rebuilding the grants inside the lane counts
  wire [LANES-1:0] won_reset = won_grant & {LANES{~reset}};
  wire [LANES-1:0] lane_grant;

  genvar buffered;

  generate
    for (buffered = 0; buffered < LANES; buffered = buffered + 1) begin : u_won_gen
      BUFx2_ASAP7_75t_L u_won_buffer (
        .A (won_reset[buffered]),
        .Y (lane_grant[buffered])
      );
    end
  endgenerate

  // consecutive refusals, held at 8 until the lane is granted
  always @(posedge clk) begin : refusals
    integer lane;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (reset | lane_grant[lane])
        refusal_count[4*lane +: 4] <= 4'd0;
      else if (request_valid[lane] & ~refusal_count[4*lane + 3])
        refusal_count[4*lane +: 4] <= refusal_count[4*lane +: 4] + 4'd1;
      else if (~refusal_count[4*lane + 3])
        refusal_count[4*lane +: 4] <= 4'd0;
    end
  end

  // the rotation start moves on one lane every 24 cycles, two passes of a
  // token, so that a token that loses the store port in one of them still asks
  always @(posedge clk) begin
    if (reset) begin
      rotation_cycle <= 5'd0;
      aged_first <= {LANES{1'b1}};
    end else begin
      rotation_cycle <= (rotation_cycle == 5'd23) ? 5'd0 : rotation_cycle + 5'd1;
      if (rotation_cycle == 5'd23)
        aged_first <= (aged_first[LANES-2:0] == {LANES-1{1'b0}}) ? {LANES{1'b1}} : {aged_first[LANES-2:0], 1'b0};
    end
  end

  genvar bank;

  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : u_bank_gen
      reg        write_valid;
      reg [7:0]  write_index;
      reg [63:0] write_data;
      reg [63:0] read_flops;
      reg [2:0]  write_hit;
      reg [7:0]  hit_index;
      reg [63:0] hit_data;

      wire        write_clk;
      wire        read_clk;
      wire        memory_enable;
      wire [7:0]  memory_index;
      wire [63:0] memory_data;

      // load words that fall in this bank
      always @* begin : write_select
        integer word;
        hit_index = 8'd0;
        hit_data = 64'd0;
        for (word = 0; word < 3; word = word + 1) begin
          write_hit[word] = load_enable[word] & (load_address[11*word +: 3] == bank);
          if (write_hit[word]) begin
            hit_index = load_address[11*word + 3 +: 8];
            hit_data = load_data[64*word +: 64];
          end
        end
      end

      always @(posedge clk) begin
        if (reset)
          write_valid <= 1'b0;
        else
          write_valid <= |write_hit;
      end

      dmb_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (|write_hit),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
      );

      always @(posedge write_clk) begin
        write_index <= hit_index;
        write_data  <= hit_data;
      end

      assign bank_write[bank] = write_valid;

      dmb_bank_arbiter #(
        .LANES (LANES),
        .BANK  (bank)
      ) u_arbiter (
        .write_valid   (write_valid),
        .write_index   (write_index),
        .request_valid (request_valid),
        .request_word  (request_word),
        .lane_ahead    (lane_ahead),
        .read_valid    (read_valid[bank]),
        .memory_enable (memory_enable),
        .memory_index  (memory_index)
      );

      dmb_pyramid_memory u_bank (
        .clk        (clk),
        .enable     (memory_enable),
        .write      (write_valid),
        .index      (memory_index),
        .write_data (write_data),
        .read_data  (memory_data)
      );

      // read data flops at the bank field
      dmb_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_stage1[bank]),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
      );

      always @(posedge read_clk) begin
        read_flops <= memory_data;
      end

      assign bank_data[64*bank +: 64] = read_flops;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      grant_stage2 <= {LANES{1'b0}};
      read_stage1  <= 8'd0;
    end else begin
      grant_stage2 <= grant_stage1;
      read_stage1  <= read_valid;
    end
    grant_stage1 <= lane_grant;
  end

  always @(posedge clk) begin : bank_pipe
    integer lane;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      bank_stage1[3*lane +: 3] <= request_word[11*lane +: 3];
    end
    bank_stage2 <= bank_stage1;
  end

  // return multiplexers
  reg [64*LANES-1:0] return_data;

  always @* begin : return_select
    integer lane;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      return_data[64*lane +: 64] = bank_data[64*bank_stage2[3*lane +: 3] +: 64];
    end
  end

  assign response_granted = grant_stage2;
  assign response_data    = return_data;

endmodule
