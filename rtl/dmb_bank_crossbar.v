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
  output [LANES-1:0]     response_granted,
  output [64*LANES-1:0]  response_data
);

  reg  [LANES-1:0]   grant_stage1;
  reg  [LANES-1:0]   grant_stage2;
  reg  [3*LANES-1:0] bank_stage1;
  reg  [3*LANES-1:0] bank_stage2;
  reg  [7:0]         read_stage1;

  wire [8*LANES-1:0] bank_grant;
  wire [7:0]         read_valid;
  wire [64*8-1:0]    bank_data;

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

      dmb_bank_arbiter #(
        .LANES (LANES),
        .BANK  (bank)
      ) u_arbiter (
        .write_valid   (write_valid),
        .write_index   (write_index),
        .request_valid (request_valid),
        .request_word  (request_word),
        .grant         (bank_grant[LANES*bank +: LANES]),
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

  // grants travel beside the read
  reg [LANES-1:0] lane_grant;

  always @* begin : grant_merge
    integer index;
    lane_grant = {LANES{1'b0}};
    for (index = 0; index < 8; index = index + 1) begin
      lane_grant = lane_grant | bank_grant[LANES*index +: LANES];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      grant_stage1 <= {LANES{1'b0}};
      grant_stage2 <= {LANES{1'b0}};
      read_stage1  <= 8'd0;
    end else begin
      grant_stage1 <= lane_grant;
      grant_stage2 <= grant_stage1;
      read_stage1  <= read_valid;
    end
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
