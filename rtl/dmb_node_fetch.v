module dmb_node_fetch (
  input             clk,
  input             reset,
  input      [6:2]  stage_clock,
  input             store_write,
  input      [2:0]  fetch_level,
  input      [9:0]  fetch_path,
  input      [63:0] frame,
  input             request_busy,
  input      [2:0]  request_level,
  input      [15:0] store_direction,
  input      [15:0] store_tag,
  input      [2:0]  store_block,
  input      [95:0] root_bounds,
  output reg        request_valid,
  output reg [10:0] request_word,
  input             response_granted,
  input      [63:0] response_data,
  output reg [15:0] bound6,
  output reg [15:0] direction6,
  output reg [15:0] tag6,
  output reg [2:0]  block6,
  output reg        lost6,
  output reg        granted6,
  output reg [63:0] children6
);

  // stage 1 child bound
  wire [15:0] digits = {4'b0000, fetch_path, 2'b00};
  wire [1:0]  child = digits[2 * fetch_level +: 2];
  wire [15:0] frame_bound = frame[16 * child +: 16];

  // children word offset inside the slot
  wire [1:0]  digit1 = fetch_path[1:0];
  wire [1:0]  digit2 = fetch_path[3:2];
  wire [1:0]  digit3 = fetch_path[5:4];
  wire [1:0]  digit4 = fetch_path[7:6];
  wire [63:0] node_index_table = {24'd0,
                                  digit1, digit2, digit3, digit4,
                                  2'b00, digit1, digit2, digit3,
                                  4'b0000, digit1, digit2,
                                  6'b000000, digit1,
                                  8'd0};
  wire [63:0] level_base_table = {24'd0, 8'd85, 8'd21, 8'd5, 8'd1, 8'd0};
  wire [7:0]  node_index = node_index_table[8 * fetch_level +: 8];
  wire [7:0]  level_base = level_base_table[8 * fetch_level +: 8];

  reg  [15:0] frame_bound2;
  reg  [8:0]  offset2;
  reg         lost2;

  always @(posedge stage_clock[2]) begin
    frame_bound2 <= frame_bound;
    offset2 <= {1'b0, level_base} + {1'b0, node_index};
    lost2 <= store_write;
  end

  // stage 2 request
  wire [127:0] root_table = {32'd0, root_bounds};
  wire [87:0]  slot_base_table = {22'd0, 11'd1705, 11'd1364, 11'd1023, 11'd682, 11'd341, 11'd0};
  wire [10:0]  slot_base = slot_base_table[11 * store_block +: 11];
  wire [15:0]  bound2 = (request_level == 3'd0) ? root_table[16 * store_block +: 16] : frame_bound2;

  always @(posedge clk) begin
    if (reset)
      request_valid <= 1'b0;
    else
      request_valid <= request_busy & !lost2 & (request_level != 3'd5);
  end

  reg [15:0] bound3;
  reg [15:0] direction3;
  reg [15:0] tag3;
  reg [2:0]  block3;
  reg        lost3;

  always @(posedge stage_clock[3]) begin
    request_word <= slot_base + {2'b00, offset2};
    bound3 <= bound2;
    direction3 <= store_direction;
    tag3 <= store_tag;
    block3 <= store_block;
    lost3 <= lost2;
  end

  // stages 3 to 5 while the bank is read
  reg [15:0] bound4;
  reg [15:0] direction4;
  reg [15:0] tag4;
  reg [2:0]  block4;
  reg        lost4;

  always @(posedge stage_clock[4]) begin
    bound4 <= bound3;
    direction4 <= direction3;
    tag4 <= tag3;
    block4 <= block3;
    lost4 <= lost3;
  end

  reg [15:0] bound5;
  reg [15:0] direction5;
  reg [15:0] tag5;
  reg [2:0]  block5;
  reg        lost5;

  always @(posedge stage_clock[5]) begin
    bound5 <= bound4;
    direction5 <= direction4;
    tag5 <= tag4;
    block5 <= block4;
    lost5 <= lost4;
  end

  // response capture
  always @(posedge stage_clock[6]) begin
    bound6 <= bound5;
    direction6 <= direction5;
    tag6 <= tag5;
    block6 <= block5;
    lost6 <= lost5;
    granted6 <= response_granted;
    children6 <= response_data;
  end

endmodule
