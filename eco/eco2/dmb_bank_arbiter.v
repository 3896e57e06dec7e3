module dmb_bank_arbiter #(
  parameter LANES = 4,
  parameter BANK  = 0
) (
  input                    write_valid,
  input  [7:0]             write_index,
  input  [LANES-1:0]       request_valid,
  input  [11*LANES-1:0]    request_word,
  input  [LANES*LANES-1:0] lane_ahead,
  output                   read_valid,
  output                   memory_enable,
  output [7:0]             memory_index
);

  reg  [LANES-1:0] unbeaten;
  wire [LANES-1:0] contending;
  reg  [LANES-1:0] asking;
  reg              found;
  reg  [7:0]       winner_index;

  // unbeaten requests
  // only a lane asking at the same bank can be ahead of a request, so the
  // test compares the two banks and not BANK and is shared by all arbiters
  always @* begin : lane_select
    integer lane;
    integer other;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      unbeaten[lane] = 1'b1;
      for (other = 0; other < LANES; other = other + 1) begin
        if (other != lane)
          unbeaten[lane] = unbeaten[lane] & ~(request_valid[other] & lane_ahead[LANES*other + lane] &
            (request_word[11*other +: 3] == request_word[11*lane +: 3]));
      end
    end
  end

  // the base arbiter below sees only the unbeaten requests, so that the ECO
  // rewires its request decode and keeps its priority chain for the bank
  // address. the last lane comes last in the chain and needs no mask. kit
  // buffers keep the masked requests through synthesis
  genvar buffered;

  generate
    for (buffered = 0; buffered < LANES - 1; buffered = buffered + 1) begin : u_contend_gen
      BUFx2_ASAP7_75t_L u_contend_buffer (
        .A (request_valid[buffered] & unbeaten[buffered]),
        .Y (contending[buffered])
      );
    end
  endgenerate

  assign contending[LANES-1] = request_valid[LANES-1];

  // fixed priority among unbeaten requests
  always @* begin : priority_select
    integer lane;
    found = 1'b0;
    winner_index = 8'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      asking[lane] = contending[lane] & (request_word[11*lane +: 3] == BANK);
      if (asking[lane] & ~found)
        winner_index = request_word[11*lane + 3 +: 8];
      found = found | asking[lane];
    end
  end

  assign read_valid    = found & ~write_valid;
  assign memory_enable = found | write_valid;
  assign memory_index  = write_valid ? write_index : winner_index;

endmodule
