`timescale 1ns/1ps

module tb_eco2;

  localparam int LANES = 3;
  localparam int CONTEXTS = 12;
  localparam int BANKS = 8;
  localparam int WINDOW = 24;
  localparam int AGED_COUNT = 8;
  localparam int WAIT_BOUND = 2 * LANES + 1;

  tb_taveta_dmb tb ();

  // probes
  wire                 clk = tb.clk;
  wire                 reset = tb.dut.reset;
  wire [LANES-1:0]     request_valid = tb.dut.u_bank_crossbar.request_valid;
  wire [11*LANES-1:0]  request_word = tb.dut.u_bank_crossbar.request_word;
  wire [LANES-1:0]     lane_grant = tb.dut.u_bank_crossbar.lane_grant;
  wire [BANKS-1:0]     load_write;
  wire [LANES-1:0]     evaluated;
  wire [LANES-1:0]     refine_node;
  wire [LANES-1:0]     emit_node;
  wire [LANES-1:0]     granted9;
  wire [LANES-1:0]     decide_busy;
  wire [4*LANES-1:0]   slot;

  genvar probe;
  generate
    for (probe = 0; probe < BANKS; probe++) begin : g_bank
      assign load_write[probe] = tb.dut.u_bank_crossbar.u_bank_gen[probe].write_valid;
    end
    for (probe = 0; probe < LANES; probe++) begin : g_lane
      assign evaluated[probe] = tb.dut.u_lane_gen[probe].u_lane.u_evaluator.evaluated;
      assign refine_node[probe] = tb.dut.u_lane_gen[probe].u_lane.u_evaluator.refine_node;
      assign emit_node[probe] = tb.dut.u_lane_gen[probe].u_lane.u_evaluator.emit_node;
      assign granted9[probe] = tb.dut.u_lane_gen[probe].u_lane.u_evaluator.granted9;
      assign decide_busy[probe] = tb.dut.u_lane_gen[probe].u_lane.u_evaluator.decide_busy;
      assign slot[4*probe +: 4] = tb.dut.u_lane_gen[probe].u_lane.u_scheduler.slot;
    end
  endgenerate

  // specification state
  bit     token_aged [LANES][CONTEXTS];
  bit     asked [LANES][CONTEXTS];
  bit     waiting [LANES][CONTEXTS];
  int     waited [LANES][CONTEXTS];
  int     loads_met [LANES][CONTEXTS];
  int     refusals [LANES];
  int     rotation_cycle;
  int     rotation_start;
  bit     emitted_refused [LANES][CONTEXTS];

  // run settings and findings
  bit     observe;
  bit     skip_arbitration;
  string  required;
  string  won_text;
  longint cycle;
  longint mismatches;
  int     failures;
  longint first_mismatch;
  string  first_reason;
  int     wait_max [LANES];
  int     wait_over;
  longint count_wins;
  longint token_wins;
  longint aged_contests;
  longint rotation_wins;
  longint load_aged;
  longint load_aged_granted;
  longint emit_refused;
  longint sibling_fresh;
  longint equal_aged;
  longint reset_aged;
  longint aged_requests;
  int     won_word;
  int     lost_word;
  longint won_count;
  int     min_lane_share;
  longint load_track [LANES];
  bit     load_pending [LANES];

  function automatic int context_at(int lane, int stage);
    return (int'(slot[4*lane +: 4]) - stage + 2 * CONTEXTS) % CONTEXTS;
  endfunction

  function automatic int bank_of(int lane);
    return int'(request_word[11*lane +: 3]);
  endfunction

  function automatic int index_of(int lane);
    return int'(request_word[11*lane + 3 +: 8]);
  endfunction

  function automatic bit any_aging();
    for (int lane = 0; lane < LANES; lane++) begin
      if (refusals[lane] != 0) return 1;
      for (int c = 0; c < CONTEXTS; c++) if (token_aged[lane][c]) return 1;
    end
    return 0;
  endfunction

  function automatic void mismatch(string reason);
    mismatches++;
    if (mismatches == 1) begin
      first_mismatch = cycle;
      first_reason = reason;
    end
    if (!observe) begin
      $display("BENCH FAIL cycle %0d: arbitration: %s", cycle, reason);
      $finish;
    end
  endfunction

  function automatic void clear_state();
    for (int lane = 0; lane < LANES; lane++) begin
      refusals[lane] = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        token_aged[lane][c] = 0;
        asked[lane][c] = 0;
        waiting[lane][c] = 0;
        emitted_refused[lane][c] = 0;
      end
    end
    rotation_cycle = 0;
    rotation_start = 0;
  endfunction

  // the rotation order starts at rotation_start and wraps
  function automatic int rank(int lane, bit aged);
    if (aged) return (lane - rotation_start + LANES) % LANES;
    return LANES + lane;
  endfunction

  function automatic void arbitrate();
    bit aged [LANES];
    bit expected [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      aged[lane] = request_valid[lane] && (token_aged[lane][context_at(lane, 3)] || refusals[lane] >= AGED_COUNT);
      expected[lane] = 0;
      if (aged[lane]) aged_requests++;
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      int winner = -1;
      int aged_count = 0;
      int aged_words [$];
      for (int lane = 0; lane < LANES; lane++) begin
        if (!request_valid[lane] || bank_of(lane) != bank) continue;
        if (winner < 0 || rank(lane, aged[lane]) < rank(winner, aged[winner])) winner = lane;
        if (aged[lane]) begin
          aged_count++;
          aged_words.push_back(index_of(lane));
        end
      end
      if (winner < 0) continue;

      if (load_write[bank]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (request_valid[lane] && bank_of(lane) == bank && aged[lane]) begin
            load_aged++;
            load_pending[lane] = 1;
          end
        end
        continue;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (request_valid[lane] && bank_of(lane) == bank && index_of(lane) == index_of(winner)) expected[lane] = 1;
      end

      // what the winning request beat, where the block granted it
      if (aged[winner] && lane_grant[winner]) begin
        bit fixed_loser = 0;
        for (int lane = 0; lane < winner; lane++) begin
          if (request_valid[lane] && bank_of(lane) == bank && index_of(lane) != index_of(winner) && !aged[lane]) fixed_loser = 1;
        end
        if (fixed_loser) begin
          if (token_aged[winner][context_at(winner, 3)]) token_wins++;
          else count_wins++;
        end
        for (int lane = 0; lane < winner; lane++) begin
          if (request_valid[lane] && !aged[lane] && int'(request_word[11*lane +: 11]) == lost_word
              && int'(request_word[11*winner +: 11]) == won_word) begin
            won_count++;
            if (won_count == 1) $display("eco2: lane %0d asking word %0d wins over lane %0d asking word %0d at cycle %0d",
                                         winner, won_word, lane, lost_word, cycle);
          end
        end
        if (load_pending[winner]) begin
          load_aged_granted++;
          load_pending[winner] = 0;
        end
      end
      if (aged_count >= 2 && lane_grant[winner]) begin
        bit unequal = 0;
        foreach (aged_words[k]) if (aged_words[k] != aged_words[0]) unequal = 1;
        if (unequal) begin
          aged_contests++;
          for (int lane = 0; lane < winner; lane++) begin
            if (aged[lane] && request_valid[lane] && bank_of(lane) == bank) rotation_wins++;
          end
        end else begin
          equal_aged++;
        end
      end
    end

    // the token after a refused emitted node, refused here by fixed priority,
    // would have been granted had the refusal aged it
    for (int lane = 0; lane < LANES; lane++) begin
      int c3 = context_at(lane, 3);
      if (!request_valid[lane] || !emitted_refused[lane][c3]) continue;
      emitted_refused[lane][c3] = 0;
      if (!aged[lane] && !expected[lane] && !load_write[bank_of(lane)]) sibling_fresh++;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (expected[lane] != lane_grant[lane]) begin
        mismatch($sformatf("lane %0d %s at bank %0d word %0d (aged %b, rotation from lane %0d, load %b, requests %b)",
                           lane, lane_grant[lane] ? "granted" : "refused", bank_of(lane), index_of(lane),
                           aged[lane], rotation_start, load_write[bank_of(lane)], request_valid));
      end
    end
  endfunction

  // consecutive refusals, on the grants that the block gave
  function automatic void count_refusals();
    for (int lane = 0; lane < LANES; lane++) begin
      if (request_valid[lane] && lane_grant[lane]) refusals[lane] = 0;
      else if (request_valid[lane]) refusals[lane] = (refusals[lane] >= AGED_COUNT) ? AGED_COUNT : refusals[lane] + 1;
      else if (refusals[lane] < AGED_COUNT) refusals[lane] = 0;
    end
  endfunction

  // stage 3 requests and stage 9 outcomes of each context
  function automatic void follow_tokens();
    for (int lane = 0; lane < LANES; lane++) begin
      int c3 = context_at(lane, 3);
      int c9 = context_at(lane, 9);
      bit refused;

      asked[lane][c3] = request_valid[lane];
      if (request_valid[lane] && load_write[bank_of(lane)] && waiting[lane][c3]) loads_met[lane][c3]++;

      if (!decide_busy[lane]) continue;
      if (waiting[lane][c9]) waited[lane][c9]++;
      if (!evaluated[lane]) continue;

      refused = refine_node[lane] && !granted9[lane];
      if (refused && !waiting[lane][c9]) begin
        waiting[lane][c9] = 1;
        waited[lane][c9] = 0;
        loads_met[lane][c9] = 0;
      end
      if (!refused && waiting[lane][c9]) begin
        int bound = WAIT_BOUND + 2 * LANES * loads_met[lane][c9];
        waiting[lane][c9] = 0;
        if (waited[lane][c9] > wait_max[lane]) wait_max[lane] = waited[lane][c9];
        if (waited[lane][c9] > bound) wait_over++;
        if (waited[lane][c9] > bound) begin
          mismatch($sformatf("lane %0d context %0d granted %0d passes after its first refusal, bound %0d",
                             lane, c9, waited[lane][c9], bound));
        end
      end
      if (emit_node[lane] && asked[lane][c9] && !granted9[lane]) begin
        emit_refused++;
        emitted_refused[lane][c9] = 1;
      end
      token_aged[lane][c9] = refused;
    end
  endfunction

  function automatic void require(string name, longint count);
    string key = {",", name, ","};
    string list = {",", required, ","};
    for (int k = 0; k + key.len() <= list.len(); k++) begin
      if (list.substr(k, k + key.len() - 1) == key && count == 0) begin
        $display("ECO2 FAIL: no %s in this run", name);
        failures++;
      end
    end
  endfunction

  // pass rate of every lane over the bench's steady window, against the lane average
  function automatic void lane_rates();
    longint lowest = -1;
    longint total = 0;
    longint share;
    if (tb.sample_cycle[1][0] <= tb.sample_cycle[0][0]) begin
      $display("ECO2 FAIL: no steady window in this run");
      failures++;
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      longint window = tb.sample_cycle[1][lane] - tb.sample_cycle[0][lane];
      longint rate = longint'(tb.sample_value[1][lane] - tb.sample_value[0][lane]) * 1000 / window;
      total += rate;
      if (lowest < 0 || rate < lowest) lowest = rate;
    end
    share = lowest * 1000 * LANES / total;
    $display("eco2: lowest lane %0d passes per 1000 cycles, %0d per mille of the lane average, bound %0d",
             lowest, share, min_lane_share);
    if (share < min_lane_share) begin
      $display("ECO2 FAIL: lowest lane at %0d per mille of the lane average, bound %0d", share, min_lane_share);
      failures++;
    end
  endfunction

  initial begin
    observe = $test$plusargs("observe");
    // the writer run also serves the base design, which has no aging to check
    skip_arbitration = $test$plusargs("skip_arbitration");
    if (skip_arbitration) observe = 1;
    if (!$value$plusargs("require=%s", required)) required = "";
    won_word = -1;
    lost_word = -1;
    if ($value$plusargs("won=%s", won_text)) void'($sscanf(won_text, "%d:%d", won_word, lost_word));
    if (!$value$plusargs("min_lane_share=%d", min_lane_share)) min_lane_share = -1;
    // the surviving mutant of the staging writers, injected on request
    if ($test$plusargs("hold_writer")) force tb.dut.u_emit_crossbar.u_bank_gen[1].u_writer.last_grant = 3'b001;
    cycle = 0;
    mismatches = 0;
    failures = 0;
    wait_over = 0;
    clear_state();
    foreach (wait_max[lane]) wait_max[lane] = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      if (any_aging()) reset_aged++;
      clear_state();
      foreach (load_pending[lane]) load_pending[lane] = 0;
    end else begin
      arbitrate();
      follow_tokens();
      count_refusals();
      if (rotation_cycle == WINDOW - 1) begin
        rotation_cycle = 0;
        rotation_start = (rotation_start + 1) % LANES;
      end else begin
        rotation_cycle++;
      end
    end
  end

  final begin
    $display("eco2: %0d aged requests, %0d won by lane count, %0d by token age over fixed priority",
             aged_requests, count_wins, token_wins);
    $display("eco2: %0d aged contests at unequal words, %0d won against a lower lane, %0d at equal words",
             aged_contests, rotation_wins, equal_aged);
    $display("eco2: %0d aged requests in a load write, %0d of them granted later; %0d emitted nodes refused, %0d next tokens refused as fresh",
             load_aged, load_aged_granted, emit_refused, sibling_fresh);
    $display("eco2: %0d resets with aging state; longest wait from first refusal to grant %0d, %0d, %0d passes, bound %0d, %0d over it",
             reset_aged, wait_max[0], wait_max[1], wait_max[2], WAIT_BOUND, wait_over);
    if (min_lane_share >= 0) lane_rates();
    if (mismatches != 0 && !skip_arbitration) begin
      $display("ECO2 FAIL: %0d arbitration mismatches, %0d waits over the bound, first at cycle %0d: %s",
               mismatches, wait_over, first_mismatch, first_reason);
      failures++;
    end
    require("count_win", count_wins);
    require("token_win", token_wins);
    require("aged_contest", aged_contests);
    require("rotation_win", rotation_wins);
    require("load_aged", load_aged_granted);
    require("emit_refused", sibling_fresh);
    require("equal_aged", equal_aged);
    require("reset_aged", reset_aged);
    require("won", won_count);
    if (failures == 0) $display("ECO2 PASS");
    // sign-off reads only the last line, so the verdict is repeated there
    if (failures != 0) $display("BENCH FAIL eco2: %0d checks failed", failures);
    else if (tb.finished && !tb.failed) $display("BENCH PASS");
  end

endmodule
