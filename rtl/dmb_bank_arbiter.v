module dmb_bank_arbiter #(
  parameter LANES = 4,
  parameter BANK  = 0
) (
  input                  write_valid,
  input  [7:0]           write_index,
  input  [LANES-1:0]     request_valid,
  input  [11*LANES-1:0]  request_word,
  output [LANES-1:0]     grant,
  output                 read_valid,
  output                 memory_enable,
  output [7:0]           memory_index
);

  reg [LANES-1:0] asking;
  reg [LANES-1:0] merged;
  reg             found;
  reg [7:0]       winner_index;

  // fixed priority, lane 0 highest
  always @* begin : priority_select
    integer lane;
    found = 1'b0;
    winner_index = 8'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      asking[lane] = request_valid[lane] & (request_word[11*lane +: 3] == BANK);
      if (asking[lane] & ~found)
        winner_index = request_word[11*lane + 3 +: 8];
      found = found | asking[lane];
    end
  end

  // every lane asking for the winner's word shares its read
  always @* begin : merge
    integer lane;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      merged[lane] = asking[lane] & (request_word[11*lane + 3 +: 8] == winner_index);
    end
  end

  assign grant         = merged & {LANES{~write_valid}};
  assign read_valid    = found & ~write_valid;
  assign memory_enable = found | write_valid;
  assign memory_index  = write_valid ? write_index : winner_index;

endmodule
