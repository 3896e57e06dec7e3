`timescale 1ns/1ps

module tb_taveta_dmb;

  logic         clk;
  logic         rst_n;
  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic         in_valid;
  logic [255:0] in_data;
  wire          in_ready;
  wire          out_valid;
  wire  [255:0] out_data;
  logic         out_ready;
  wire  [3:0]   cp_status;

  taveta_dmb dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready),
    .cp_status (cp_status)
  );

  localparam int CHECK_EXACT = 0;
  localparam int CHECK_LANES = 1;
  localparam int CHECK_RANGE = 2;

  localparam int FROM_FILE = 0;
  localparam int FROM_ID_READ = 1;
  localparam int FROM_PASSES_READ = 2;

  localparam int FLAG_DROPPED = 1;
  localparam int FLAG_RESPONSE = 2;
  localparam int FLAG_LOAD = 4;
  localparam int FLAG_TIMED = 8;

  localparam int STALL_LIMIT = 20000;
  localparam int IDLE_LIMIT = 4000;
  localparam int BUSY_WINDOW = 8;

  typedef struct packed {
    logic [63:0] record;
    logic [63:0] mask;
    logic [31:0] low;
    logic [31:0] high;
    logic [3:0]  check;
    logic [3:0]  source;
    logic [7:0]  index;
  } expect_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  records;
    logic [63:0]  digest;
    logic [15:0]  listed;
    logic [7:0]   flags;
    expect_t      response;
  } item_t;

  // run settings
  string  test_name;
  string  case_path;
  int     seed;
  int     show_tag;
  bit     show_beats;
  real    period_ns;
  int     period_ps;
  int     high_ps;
  int     low_ps;
  int     case_file;
  int     watchdog;
  logic [63:0] prng;

  // cycle and reset state
  longint cycle;
  int     fall_ps;
  bit     started;
  bit     in_reset;
  int     reset_length;
  int     edges_in_reset;
  int     edges_since_release;
  int     resets_done;
  int     reset_in_transfers;
  int     reset_out_transfers;
  realtime rise_time;

  // reset trigger armed by an R line
  bit     reset_armed;
  int     reset_trigger;
  int     reset_argument;
  int     reset_phase;
  int     reset_arm_length;
  int     reset_counter;
  bit     skip_to_reset_point;

  // input side
  item_t  pending[$];
  logic [45:0] listed_queue[$];
  item_t  offer;
  bit     offering;
  int     offer_held;
  int     wait_cycles;
  int     valid_percent;
  bit     blocked_quiet;
  bit     blocked_end;
  bit     blocked_reset;
  bit     blocked_lanes;
  int     quiet_phase;
  int     quiet_count;
  int     flood_left;
  logic [255:0] flood_template;
  logic [45:0]  flood_record;
  logic [15:0]  flood_tag;
  int     repeat_left;
  item_t  repeat_item;
  bit     skip_to_label;
  int     label_lanes;
  bit     finished;
  bit     failed;
  longint last_transfer;
  longint accepted_packets;
  bit     accepted_now;

  // output side
  int     out_mode;
  int     out_value;
  int     out_held;
  int     stall_run;
  bit     previous_hold;
  logic [255:0] previous_data;
  bit     snapped;
  logic [3:0]   snap_status;
  logic [255:0] snap_data;

  // expectations
  expect_t control_queue[$];
  int unsigned tag_left [65536];
  logic [63:0] tag_digest [65536];
  logic [63:0] tag_seen [65536];
  int unsigned tag_batch [65536];
  bit          tag_listed [65536];
  int          pending_tags[$];
  int unsigned listed_count [logic [63:0]];
  longint records_owed;
  int     in_batch;
  int     out_batch;
  int     busy_run;

  // latency of a timed stream
  int     latency_bound;
  bit     tag_timed [65536];
  longint tag_accepted [65536];
  int     latency_accepted;
  int     latency_count;
  longint latency_max;
  longint latency_first;
  longint latency_last;

  // sideband
  bit     dropped_since_reset;
  bit     loads_since_reset;
  bit     error_seen;
  bit     load_wait_seen;
  bit     load_wait_expected;
  int     done_delay;
  logic [3:0] marker_history;

  // batch-end fence: nothing behind a batch end acts before its marker has been
  // transferred. The first dropped triangle and each load are stamped with the
  // number of batch ends accepted before them since reset, and markers are
  // counted as they are transferred.
  int     batch_ends_in;
  int     markers_sent;
  int     drop_fence;
  int     load_fences[$];
  // A batch end is held at the decoder until every beat ahead of it has left
  // the block, and its marker then passes the packer and the output port, so
  // the marker is never transferred at the edge right after another beat.
  bit     beat_at_last_edge;

  // lanes and pass samples
  int     lanes;
  logic [31:0] sample_value [3][8];
  longint sample_cycle [3][8];
  logic [31:0] sample_sum;
  bit     start_armed;
  bit     end_armed;
  longint start_cycle;
  longint window_length;
  longint window_records_start;
  longint window_beats_start;
  longint window_records_end;
  longint window_beats_end;
  longint window_start_ns;

  // full-rate window
  bit     rate_armed;
  int     rate_batch;
  int     rate_skip;
  int     rate_count;
  int     batch_tile_beats;
  longint last_tile_beat;

  // totals
  longint beats_out;
  longint tile_records_out;
  longint responses_out;
  longint markers_out;

  // common helpers

  // $finish takes effect only when the process waits, so later checks in the same step must stay quiet
  function automatic void fail(string reason);
    int shown = 0;
    if (failed) return;
    failed = 1;
    foreach (pending_tags[k]) begin
      if (tag_left[pending_tags[k]] != 0 && shown < 8) begin
        $display("owed: triangle %h, %0d records", pending_tags[k], tag_left[pending_tags[k]]);
        shown++;
      end
    end
    $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    $finish;
  endfunction

  function automatic logic [63:0] random64();
    prng ^= prng << 13;
    prng ^= prng >> 7;
    prng ^= prng << 17;
    return prng;
  endfunction

  function automatic int percent_roll();
    return int'(random64() % 100);
  endfunction

  // splitmix64 finalizer, the same as the model's record hash
  function automatic logic [63:0] record_hash(logic [63:0] record);
    logic [63:0] z;
    z = record;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic item_t make_item(logic [255:0] data);
    item_t item;
    item = '0;
    item.data = data;
    return item;
  endfunction

  function automatic item_t read_item(logic [7:0] address, logic [15:0] tag, int source, int index);
    item_t item;
    item = make_item({4'h4, 228'd0, tag, address});
    item.flags = 8'(FLAG_RESPONSE);
    item.response.record = {2'd2, tag, 6'd0, address, 32'd0};
    item.response.mask = {18'h3FFFF, 14'h3FFF, 32'd0};
    item.response.check = 4'(CHECK_EXACT);
    item.response.source = 4'(source);
    item.response.index = 8'(index);
    return item;
  endfunction

  // pass samples, read by the bench itself because the lane count is only known from ID
  function automatic void queue_pass_sample(int mode);
    item_t reads[8];
    for (int n = 0; n < 8; n++) begin
      reads[n] = read_item(8'(8'h10 + n), 16'hA000 + 16'(mode * 8 + n), FROM_PASSES_READ, mode * 8 + n);
    end
    for (int n = 7; n >= 0; n--) begin
      pending.push_front(reads[n]);
    end
  endfunction

  // words of an L line, the same xorshift64* sequence as the case generator
  function automatic void queue_seeded_load(int slot, logic [63:0] state, int low, int high, int spread,
                                            int root_min, int root_max);
    logic [63:0] words[3];
    logic [63:0] value;
    int minimum;
    int maximum;
    int count;
    logic [255:0] data;
    item_t item;
    for (int offset = 0; offset < 341; offset += 3) begin
      count = (offset + 3 > 341) ? 341 - offset : 3;
      for (int k = 0; k < 3; k++) begin
        words[k] = '0;
        if (k < count) begin
          for (int child = 0; child < 4; child++) begin
            state ^= state >> 12;
            state ^= state << 25;
            state ^= state >> 27;
            value = state * 64'h2545F4914F6CDD1D;
            minimum = low + int'((value >> 32) % 64'(high - low + 1));
            maximum = minimum + int'(((value >> 16) & 64'hFFFF) % 64'(spread + 1));
            words[k][16 * child +: 16] = {8'(maximum), 8'(minimum)};
          end
        end
      end
      data = '0;
      data[63:0] = words[0];
      data[127:64] = words[1];
      data[191:128] = words[2];
      if (offset + 3 >= 341) begin
        data[199:192] = 8'(root_min);
        data[207:200] = 8'(root_max);
        data[208] = 1'b1;
      end
      data[211:210] = 2'(count);
      data[224:216] = 9'(offset);
      data[230:228] = 3'(slot);
      data[255:252] = 4'h2;
      item = make_item(data);
      item.flags = 8'(FLAG_LOAD);
      pending.push_back(item);
    end
  endfunction

  function automatic item_t next_flood_item();
    item_t item;
    logic [63:0] record;
    item = make_item(flood_template);
    item.data[127:112] = flood_tag;
    record = {2'd1, flood_tag, flood_record};
    item.records = 1;
    item.digest = record_hash(record);
    item.listed = 1;
    if (latency_bound > 0) item.flags = 8'(FLAG_TIMED);
    listed_queue.push_back(flood_record);
    flood_tag = flood_tag + 16'd1;
    flood_left--;
    return item;
  endfunction

  // case file reader

  function automatic void skip_line();
    string rest;
    void'($fgets(rest, case_file));
  endfunction

  function automatic void read_packet_line();
    logic [3:0]   kind;
    logic [251:0] body;
    int           records;
    logic [63:0]  digest;
    int           listed;
    int           flags;
    logic [45:0]  record;
    byte          code;
    item_t        item;
    if ($fscanf(case_file, "%h %h %d %h %d %h", kind, body, records, digest, listed, flags) != 6) begin
      fail("unreadable p line in the case file");
    end
    item = make_item({kind, body});
    item.records = 32'(records);
    item.digest = digest;
    item.listed = 16'(listed);
    item.flags = 8'(flags);
    for (int k = 0; k < listed; k++) begin
      if ($fscanf(case_file, " %c %h", code, record) != 2 || code != "r") fail("missing r line in the case file");
      listed_queue.push_back(record);
    end
    if ((flags & FLAG_RESPONSE) != 0) begin
      logic [63:0] expected;
      logic [63:0] mask;
      logic [31:0] low;
      logic [31:0] high;
      int check;
      if ($fscanf(case_file, " %c %h %h %h %h %d", code, expected, mask, low, high, check) != 6 || code != "c") begin
        fail("missing c line in the case file");
      end
      item.response.record = expected;
      item.response.mask = mask;
      item.response.low = low;
      item.response.high = high;
      item.response.check = 4'(check);
      item.response.source = 4'(FROM_FILE);
    end
    pending.push_back(item);
  endfunction

  function automatic void read_directive();
    byte code;
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    logic [63:0] wide;
    logic [63:0] other;
    logic [255:0] packet;
    if ($fscanf(case_file, " %c", code) != 1) fail("case file ended without an e line");
    case (code)
      "#": skip_line();
      "t": void'($fscanf(case_file, "%d", watchdog));
      "h": begin
        void'($fscanf(case_file, "%h %h", wide, other));
        if (record_hash(wide) !== other) fail($sformatf("bench hash of %h is %h, model has %h", wide, record_hash(wide), other));
      end
      "p": read_packet_line();
      "L": begin
        void'($fscanf(case_file, "%d %h %h %h %h %h %h", a, wide, b, c, d, e, f));
        queue_seeded_load(a, wide, int'($signed(8'(b))), int'($signed(8'(c))), d,
                          int'($signed(8'(e))), int'($signed(8'(f))));
      end
      "F": begin
        void'($fscanf(case_file, "%d %h %h", a, packet, wide));
        flood_left = a;
        flood_template = packet;
        flood_record = wide[45:0];
        flood_tag = packet[127:112];
      end
      "D": begin
        if ($fscanf(case_file, "%d %h %h", a, b, packet) != 3) fail("unreadable D line in the case file");
        repeat_left = a;
        repeat_item = make_item(packet);
        repeat_item.flags = 8'(b);
        if ((b & FLAG_RESPONSE) != 0) fail("D line with a response in the case file");
      end
      "w": void'($fscanf(case_file, "%d", wait_cycles));
      "o": begin
        void'($fscanf(case_file, "%d %d", out_mode, out_value));
      end
      "v": void'($fscanf(case_file, "%d", valid_percent));
      "q": begin
        blocked_quiet = 1;
        quiet_phase = 0;
        quiet_count = 0;
      end
      "e": begin
        blocked_end = 1;
        quiet_phase = 0;
        quiet_count = 0;
      end
      "l": load_wait_expected = 1;
      "s": begin
        void'($fscanf(case_file, "%d %h %d", a, wide, b));
        if (b == 0 || b == lanes) begin
          if (a == 0) begin
            start_armed = 1;
          end else if (a == 1) begin
            end_armed = 1;
            window_length = longint'(wide[31:0]);
          end else begin
            sample_sum = wide[31:0];
            queue_pass_sample(a);
          end
        end
      end
      "f": begin
        void'($fscanf(case_file, "%d %d", rate_skip, rate_count));
        rate_armed = 1;
        rate_batch = in_batch;
      end
      "R": begin
        void'($fscanf(case_file, "%d %d %d %d", reset_trigger, reset_argument, reset_phase, reset_arm_length));
        if (reset_arm_length < 4) fail("reset shorter than 4 edges in the case file");
        reset_armed = 1;
        reset_counter = 0;
      end
      "X": begin
        if (reset_armed || in_reset) blocked_reset = 1;
      end
      "a": begin
        if ($fscanf(case_file, "%d", latency_bound) != 1 || latency_bound <= 0) fail("unreadable a line in the case file");
        latency_accepted = 0;
        latency_count = 0;
        latency_max = 0;
      end
      "k": begin
        void'($fscanf(case_file, "%d", a));
        if (a == lanes) begin
          if (start_armed || end_armed) fail("workload stream ended before its steady window closed");
          skip_to_label = 1;
          label_lanes = a;
        end
      end
      "K": void'($fscanf(case_file, "%d", a));
      "m": begin
        void'($fscanf(case_file, "%d %d %d %d", a, b, c, d));
        $display("model: %0d triangles, %0d.%01d node evaluations per triangle, %0d passes, %0d records",
                 a, b / a, (b * 10 / a) % 10, c, d);
      end
      default: fail($sformatf("unknown line '%c' in the case file", code));
    endcase
  endfunction

  // lines skipped after a reset or a lane-count branch
  function automatic void skip_lines();
    string line;
    int value;
    while (skip_to_reset_point || skip_to_label) begin
      if ($fgets(line, case_file) == 0) fail("case file ended while skipping");
      if (skip_to_reset_point && line.len() > 0 && line[0] == "X") skip_to_reset_point = 0;
      if (skip_to_label && line.len() > 0 && line[0] == "K") begin
        if ($sscanf(line, "K %d", value) == 1 && value == label_lanes) skip_to_label = 0;
      end
    end
  endfunction

  function automatic bit blocked();
    return blocked_quiet || blocked_end || blocked_reset || blocked_lanes || wait_cycles > 0;
  endfunction

  function automatic void refill();
    while (pending.size() == 0 && !blocked() && !finished) begin
      if (flood_left > 0) begin
        pending.push_back(next_flood_item());
      end else if (repeat_left > 0) begin
        pending.push_back(repeat_item);
        repeat_left--;
      end else begin
        skip_lines();
        read_directive();
      end
    end
  endfunction

  // expectations

  function automatic void clear_expectations();
    foreach (pending_tags[k]) begin
      tag_left[pending_tags[k]] = 0;
    end
    pending_tags.delete();
    listed_count.delete();
    control_queue.delete();
    records_owed = 0;
    out_batch = in_batch;
    rate_armed = 0;
  endfunction

  function automatic void accept_item(item_t item);
    logic [15:0] tag;
    logic [63:0] record;
    accepted_packets++;
    if (item.data[255:252] == 4'h1 && (item.flags & FLAG_DROPPED) == 0) begin
      tag = item.data[127:112];
      if (tag_left[tag] == 0) begin
        pending_tags.push_back(int'(tag));
        tag_digest[tag] = '0;
        tag_seen[tag] = '0;
        tag_listed[tag] = 0;
        tag_timed[tag] = (item.flags & FLAG_TIMED) != 0;
        tag_accepted[tag] = cycle;
        if (tag_timed[tag]) begin
          if (latency_accepted == 0) latency_first = cycle;
          latency_last = cycle;
          latency_accepted++;
        end
      end else if (tag_batch[tag] != in_batch) begin
        fail($sformatf("case file reuses tag %h across batches", tag));
      end
      tag_left[tag] += item.records;
      tag_digest[tag] += item.digest;
      tag_batch[tag] = in_batch;
      records_owed += item.records;
      if (item.listed != 0) tag_listed[tag] = 1;
      if (item.records == 0 && tag_left[tag] == 0) void'(pending_tags.pop_back());
    end
    for (int k = 0; k < int'(item.listed); k++) begin
      record = {2'd1, item.data[127:112], listed_queue.pop_front()};
      listed_count[record] += 1;
    end
    if ((item.flags & FLAG_DROPPED) != 0) begin
      if (!dropped_since_reset) drop_fence = batch_ends_in;
      dropped_since_reset = 1;
    end
    if ((item.flags & FLAG_LOAD) != 0) begin
      loads_since_reset = 1;
      load_fences.push_back(batch_ends_in);
    end
    if ((item.flags & FLAG_RESPONSE) != 0) begin
      control_queue.push_back(item.response);
      if (item.data[255:252] == 4'h5) begin
        in_batch++;
        batch_ends_in++;
      end
    end
  endfunction

  function automatic void check_batch_complete();
    int left[$];
    longint records = 0;
    foreach (pending_tags[k]) begin
      int tag = pending_tags[k];
      if (tag_batch[tag] == out_batch) begin
        if (tag_left[tag] != 0) begin
          fail($sformatf("marker before %0d records of triangle %h", tag_left[tag], tag));
        end
        if (tag_seen[tag] != tag_digest[tag]) begin
          fail($sformatf("records of triangle %h differ from the model (hash %h, expected %h)",
                         tag, tag_seen[tag], tag_digest[tag]));
        end
      end else begin
        left.push_back(tag);
      end
    end
    pending_tags = left;
  endfunction

  function automatic void pass_sample_response(expect_t e, logic [31:0] value);
    int mode = int'(e.index) / 8;
    int n = int'(e.index) % 8;
    if (n >= lanes && value != 0) fail($sformatf("PASSES_%0d reads %h with %0d lanes", n, value, lanes));
    sample_value[mode][n] = value;
    sample_cycle[mode][n] = cycle;
    if (mode == 0 && n == 7) begin
      window_records_start = tile_records_out;
      window_beats_start = beats_out;
      window_start_ns = longint'($realtime);
      $display("workload: steady window opens at cycle %0d", cycle);
    end
    if (mode == 1 && n == 0) begin
      window_records_end = tile_records_out;
      window_beats_end = beats_out;
    end
    if (n == 7 && mode == 2) begin
      logic [31:0] sum = '0;
      for (int k = 0; k < lanes; k++) sum += sample_value[2][k];
      if (sum != sample_sum) fail($sformatf("PASSES sum %0d, model %0d", sum, sample_sum));
      $display("passes: %0d over %0d lanes, as the model", sum, lanes);
    end
    if (n == 7 && mode == 1) begin
      longint total = 0;
      longint lowest = 0;
      longint rate;
      longint window;
      for (int k = 0; k < lanes; k++) begin
        window = sample_cycle[1][k] - sample_cycle[0][k];
        rate = longint'(sample_value[1][k] - sample_value[0][k]) * 1000 / window;
        $display("workload: lane %0d, %0d passes in %0d cycles", k, sample_value[1][k] - sample_value[0][k], window);
        total += rate;
        if (k == 0 || rate < lowest) lowest = rate;
      end
      $display("FIGURE node_rate_milli %0d", total / lanes);
      $display("FIGURE node_rate_min_lane_milli %0d", lowest);
      $display("FIGURE records_per_beat_milli %0d",
               (window_records_end - window_records_start) * 1000 / (window_beats_end - window_beats_start));
      $display("FIGURE steady_start_ns %0d", window_start_ns);
      $display("FIGURE steady_end_ns %0d", longint'($realtime));
    end
  endfunction

  function automatic void check_control(logic [63:0] record, bit [255:0] beat);
    expect_t e;
    logic [31:0] value;
    if (beat[255:64] != '0) fail($sformatf("response or marker with records beside it: %h", beat));
    if (control_queue.size() == 0) fail($sformatf("response or marker with none expected: %h", record));
    e = control_queue.pop_front();
    value = record[31:0];
    if ((record & e.mask) != (e.record & e.mask)) begin
      fail($sformatf("response or marker %h, expected %h under mask %h", record, e.record, e.mask));
    end
    if (e.check == CHECK_RANGE && (value < e.low || value > e.high)) begin
      fail($sformatf("register %h reads %0d, expected %0d to %0d", record[39:32], value, e.low, e.high));
    end
    if (e.check == CHECK_LANES && value[7:0] != 8'(lanes)) fail($sformatf("ID reads %h with %0d lanes", value, lanes));
    if (e.source == FROM_ID_READ) begin
      if (value[31:8] != 24'h7DB001) fail($sformatf("ID reads %h", value));
      if (value[7:0] < 3 || value[7:0] > 6) fail($sformatf("ID gives %0d lanes", value[7:0]));
      lanes = int'(value[7:0]);
      blocked_lanes = 0;
      $display("ID %h: %0d lanes", value, lanes);
    end
    if (e.source == FROM_PASSES_READ) pass_sample_response(e, value);
    if (record[63:62] == 2'd3) begin
      if (rate_armed && rate_batch == out_batch) fail("batch ended before the full-rate window");
      check_batch_complete();
      out_batch++;
      markers_out++;
      batch_tile_beats = 0;
    end else begin
      responses_out++;
    end
  endfunction

  function automatic void triangle_done(logic [15:0] tag);
    longint latency = cycle - tag_accepted[tag];
    tag_timed[tag] = 0;
    latency_count++;
    if (latency > latency_max) latency_max = latency;
    if (latency > latency_bound) begin
      fail($sformatf("triangle %h sent its last record %0d cycles after it was accepted, bound %0d",
                     tag, latency, latency_bound));
    end
  endfunction

  function automatic void latency_report();
    if (latency_count == 0) fail("no triangle timed in the latency stream");
    if (latency_count != latency_accepted) fail($sformatf("%0d of %0d timed triangles not finished",
                                                         latency_accepted - latency_count, latency_accepted));
    $display("latency: %0d triangles accepted in %0d cycles, at most %0d cycles from acceptance to the last record, bound %0d",
             latency_accepted, latency_last - latency_first + 1, latency_max, latency_bound);
    latency_bound = 0;
  endfunction

  function automatic void check_tiles(bit [255:0] beat);
    int count = 0;
    logic [63:0] record;
    logic [15:0] tag;
    for (int k = 0; k < 4; k++) begin
      record = beat[64 * k +: 64];
      if (record == '0) continue;
      if (record[63:62] != 2'd1) fail($sformatf("record %0d of a tile beat is %h", k, record));
      if (record[18:16] != 3'd0) fail($sformatf("tile record %h has bits 18:16 set", record));
      tag = record[61:46];
      if (tag_left[tag] == 0 || tag_batch[tag] != out_batch) fail($sformatf("tile record %h not expected", record));
      if (tag_listed[tag]) begin
        if (!listed_count.exists(record) || listed_count[record] == 0) begin
          fail($sformatf("tile record %h not among the model's records", record));
        end
        listed_count[record] -= 1;
      end
      if (int'(tag) == show_tag) $display("record %h at cycle %0d", record, cycle);
      tag_left[tag] -= 1;
      tag_seen[tag] += record_hash(record);
      if (tag_left[tag] == 0 && tag_timed[tag]) triangle_done(tag);
      records_owed--;
      count++;
    end
    if (count == 0) fail("beat of null records");
    if (show_beats) $display("beat at cycle %0d: %0d records", cycle, count);
    tile_records_out += count;
    if (rate_armed && rate_batch == out_batch && batch_tile_beats >= rate_skip) begin
      if (batch_tile_beats < rate_skip + rate_count) begin
        if (count != 4) fail($sformatf("beat %0d of the full-rate window holds %0d records", batch_tile_beats, count));
        if (batch_tile_beats > rate_skip && cycle != last_tile_beat + 1) begin
          fail($sformatf("no beat in %0d cycles of the full-rate window", cycle - last_tile_beat - 1));
        end
      end else begin
        $display("packer: %0d full beats in consecutive cycles", rate_count);
        rate_armed = 0;
      end
    end
    last_tile_beat = cycle;
    batch_tile_beats++;
  endfunction

  // edge sampling: the values that the rising edge captures

  function automatic void check_sideband();
    bit done = cp_status[1];
    if (done_delay == 0) begin
      if (done) begin
        if (marker_history[0]) done_delay = 1;
        else if (marker_history[1]) done_delay = 2;
        else fail("done with no marker taken");
        $display("done follows a marker by %0d cycle(s)", done_delay);
      end else if (marker_history[1]) begin
        fail("no done pulse after a marker");
      end
    end else if (done != marker_history[done_delay - 1]) begin
      fail(done ? "done with no marker taken" : "no done pulse after a marker");
    end

    if (cp_status[2] && !dropped_since_reset) fail("error set with no triangle dropped");
    if (cp_status[2] && !error_seen && dropped_since_reset && drop_fence > markers_sent) begin
      fail($sformatf("error set before the marker of batch end %0d, which is ahead of the first dropped triangle, was sent",
                     drop_fence));
    end
    if (error_seen && !cp_status[2]) fail("error cleared without a reset");
    error_seen = error_seen | cp_status[2];

    if (cp_status[3] && !loads_since_reset) fail("load_wait with no load sent");
    // a load is decoded before the batch ends behind it, so one with the marker
    // of a later batch end sent no longer waits
    while (load_fences.size() > 0 && load_fences[0] < markers_sent) void'(load_fences.pop_front());
    if (cp_status[3] && loads_since_reset && (load_fences.size() == 0 || load_fences[0] > markers_sent)) begin
      fail("load_wait while every load that can wait is behind a batch end whose marker has not been sent");
    end
    if (cp_status[3]) load_wait_seen = 1;

    if (cp_status[0] && busy_run >= BUSY_WINDOW) begin
      fail($sformatf("idle while %0d records and %0d responses are owed", records_owed, control_queue.size()));
    end
  endfunction

  function automatic void sample();
    bit in_transfer;
    bit out_transfer;
    bit marker_taken = 0;
    cycle++;
    accepted_now = 0;

    // register outputs hold from just after one edge to the next, in reset too
    if (snapped) begin
      if (cp_status !== snap_status) fail("cp_status changed within a cycle");
      if (out_valid && out_data !== snap_data) fail("out_data changed within a cycle");
    end

    // the block works as normal at the first two edges after rst_n falls
    if (in_reset) begin
      edges_in_reset++;
      if (edges_in_reset == 3) reset_clears();
      if (edges_in_reset >= 3) begin
        if (in_ready) fail("in_ready high from the third edge of reset");
        if (out_valid) fail("out_valid high from the third edge of reset");
        if (edges_in_reset >= 4 && cp_status != 4'd0) fail($sformatf("cp_status %b in reset", cp_status));
        previous_hold = 0;
        return;
      end
    end
    if (!started) return;
    if (edges_since_release < 3) begin
      edges_since_release++;
      if (edges_since_release <= 2) begin
        if (in_ready) fail("in_ready high before the third edge after reset");
        if (out_valid) fail("out_valid high before the third edge after reset");
        if (cp_status != 4'd0) fail($sformatf("cp_status %b before the third edge after reset", cp_status));
        previous_hold = 0;
        marker_history = '0;
        beat_at_last_edge = 0;
        return;
      end
    end

    if ($isunknown({in_ready, out_valid, cp_status})) fail("unknown value on in_ready, out_valid or cp_status");

    if (previous_hold) begin
      if (!out_valid) fail("out_valid dropped before the beat was taken");
      if (out_data !== previous_data) fail("beat changed before it was taken");
    end

    in_transfer = in_valid && in_ready;
    out_transfer = out_valid && out_ready;

    if (in_reset) begin
      reset_in_transfers += int'(in_transfer);
      reset_out_transfers += int'(out_transfer);
    end

    if (in_transfer) begin
      if (!offering) fail("bench error: transfer with nothing offered");
      accept_item(offer);
      offering = 0;
      accepted_now = 1;
      last_transfer = cycle;
    end

    if (out_transfer) begin
      if ($isunknown(out_data)) fail("unknown bits in an output beat");
      beats_out++;
      last_transfer = cycle;
      if (out_data[63:62] == 2'd2 || out_data[63:62] == 2'd3) begin
        marker_taken = out_data[63:62] == 2'd3;
        check_control(out_data[63:0], out_data);
      end else begin
        check_tiles(out_data);
      end
    end

    if (records_owed > 0 || control_queue.size() > 0) begin
      busy_run = accepted_now ? 0 : busy_run + 1;
    end else begin
      busy_run = 0;
    end
    check_sideband();
    marker_history = {marker_history[2:0], marker_taken};
    if (marker_taken && beat_at_last_edge) begin
      fail("marker sent at the edge right after another beat: its batch end left the decoder before the beats ahead of it had left the block");
    end
    beat_at_last_edge = out_transfer;
    if (marker_taken) markers_sent++;

    previous_hold = out_valid && !out_ready;
    previous_data = out_data;
    if (out_valid && !out_ready) out_held++;
    else out_held = 0;
    if (in_valid && !in_ready) begin
      stall_run++;
      offer_held++;
    end else begin
      stall_run = 0;
    end
  endfunction

  // reset

  function automatic void reset_fell();
    in_reset = 1;
    edges_in_reset = 0;
    reset_in_transfers = 0;
    reset_out_transfers = 0;
    resets_done++;
  endfunction

  // work accepted before the third edge of a reset is lost, apart from what was already sent
  function automatic void reset_clears();
    if (started) begin
      $display("reset %0d clears the block at cycle %0d, after %0d input and %0d output transfers at its first two edges",
               resets_done - 1, cycle, reset_in_transfers, reset_out_transfers);
    end
    clear_expectations();
    pending.delete();
    listed_queue.delete();
    flood_left = 0;
    repeat_left = 0;
    start_armed = 0;
    end_armed = 0;
    dropped_since_reset = 0;
    loads_since_reset = 0;
    error_seen = 0;
    batch_ends_in = 0;
    markers_sent = 0;
    drop_fence = 0;
    load_fences.delete();
    load_wait_expected = 0;
    load_wait_seen = 0;
    marker_history = '0;
    beat_at_last_edge = 0;
    busy_run = 0;
    wait_cycles = 0;
    latency_bound = 0;
    if (blocked_reset) begin
      blocked_reset = 0;
    end else if (started && resets_done > 1) begin
      skip_to_reset_point = 1;
      blocked_quiet = 0;
    end
  endfunction

  function automatic int phase_to_ps(int phase);
    int ps = phase * period_ps / 100;
    if (ps < 2) ps = 2;
    if (ps > period_ps - 2) ps = period_ps - 2;
    return ps;
  endfunction

  function automatic void check_reset_trigger();
    bit fire = 0;
    if (!reset_armed || in_reset) return;
    case (reset_trigger)
      0: fire = reset_counter >= reset_argument;
      1: fire = out_valid && out_held == reset_argument;
      2: fire = offering && !in_ready && offer_held == reset_argument;
      3: begin
        if (offering && in_ready) begin
          fire = reset_counter >= reset_argument;
          reset_counter++;
        end
      end
      default: fail("unknown reset trigger in the case file");
    endcase
    if (reset_trigger == 0) reset_counter++;
    if (fire) begin
      $display("reset %0d at cycle %0d: trigger %0d/%0d, falls %0d ps after the edge for %0d edges (in_valid %b in_ready %b out_valid %b out_ready %b)",
               resets_done, cycle, reset_trigger, reset_argument, phase_to_ps(reset_phase), reset_arm_length,
               in_valid, in_ready, out_valid, out_ready);
      reset_armed = 0;
      reset_length = reset_arm_length;
      fall_ps = phase_to_ps(reset_phase);
    end
  endfunction

  // drive, 1 ps after the rising edge

  function automatic void quiet_step(bit at_end);
    case (quiet_phase)
      0: begin
        if (offering || pending.size() > 0 || flood_left > 0 || repeat_left > 0) return;
        if (records_owed > 0 || control_queue.size() > 0) return;
        quiet_phase = 1;
        quiet_count = 0;
      end
      1: begin
        quiet_count++;
        if (cp_status[0]) begin
          quiet_phase = 2;
          quiet_count = 0;
          // idle with nothing offered: every load sent has been decoded
          load_fences.delete();
        end else if (quiet_count > IDLE_LIMIT) begin
          fail("idle did not rise with nothing owed");
        end
      end
      default: begin
        quiet_count++;
        if (quiet_count < 4) return;
        if (cp_status[1]) fail("done still high in a quiet block");
        if (cp_status[3]) fail("load_wait high in a quiet block");
        if (cp_status[2] != dropped_since_reset) begin
          fail($sformatf("error is %b after %0s triangle dropped", cp_status[2], dropped_since_reset ? "a" : "no"));
        end
        if (load_wait_expected && !load_wait_seen) fail("no load_wait seen while a load was held");
        if (latency_bound > 0) latency_report();
        load_wait_expected = 0;
        load_wait_seen = 0;
        blocked_quiet = 0;
        if (at_end && !failed) begin
          out_batch = in_batch;
          check_batch_complete();
          $display("summary: %0d cycles, %0d packets in, %0d beats out, %0d tile records, %0d responses, %0d markers, %0d resets",
                   cycle, accepted_packets, beats_out, tile_records_out, responses_out, markers_out, resets_done - 1);
          $display("FIGURE cycles %0d", cycle);
          if (!failed) $display("BENCH PASS");
          finished = 1;
          $finish;
        end
      end
    endcase
  endfunction

  function automatic void drive();
    fall_ps = -1;

    if (cycle > watchdog) begin
      fail($sformatf("watchdog: case not finished in %0d cycles (%0d records and %0d responses owed, in_ready %b, out_valid %b, cp_status %b)",
                     watchdog, records_owed, control_queue.size(), in_ready, out_valid, cp_status));
    end
    if (started && cycle - last_transfer > STALL_LIMIT) begin
      fail($sformatf("no transfer for %0d cycles (%0d records, %0d responses owed%s)", STALL_LIMIT,
                     records_owed, control_queue.size(), reset_armed ? ", reset trigger not met" : ""));
    end

    // reset release after its edges
    if (in_reset && edges_in_reset >= reset_length) begin
      rst_n = 1'b1;
      in_reset = 0;
      edges_since_release = 0;
      offering = 0;
      last_transfer = cycle;
      if (!started) begin
        started = 1;
        pending.push_back(read_item(8'h00, 16'h1D00, FROM_ID_READ, 0));
        blocked_lanes = 1;
      end
    end

    // output ready
    case (out_mode)
      0: out_ready = 1'b1;
      1: out_ready = !out_ready;
      2: out_ready = percent_roll() < out_value;
      3: out_ready = 1'b0;
      4: begin
        out_ready = 1'b0;
        if (stall_run >= out_value) out_mode = 0;
      end
      5: out_ready = (cycle % out_value) == 0;
      6: begin
        // low for a number of cycles, then high
        out_ready = out_value <= 0;
        if (out_value > 0) out_value--;
        else out_mode = 0;
      end
      default: fail("unknown out_ready mode in the case file");
    endcase

    if (!started || (in_reset && edges_in_reset >= 2)) begin
      in_valid = offering;
      check_reset_trigger();
      return;
    end

    // input
    if (wait_cycles > 0) wait_cycles--;
    if (start_armed && stall_run >= 16) begin
      start_armed = 0;
      start_cycle = cycle;
      queue_pass_sample(0);
    end
    if (end_armed && !start_armed && cycle >= start_cycle + window_length) begin
      end_armed = 0;
      queue_pass_sample(1);
    end
    if (blocked_quiet) quiet_step(0);
    if (blocked_end) quiet_step(1);
    if (!offering) begin
      refill();
      if (pending.size() > 0 && percent_roll() < valid_percent) begin
        offer = pending.pop_front();
        offering = 1;
        offer_held = 0;
      end
    end
    in_valid = offering;
    in_data = offering ? offer.data : {random64(), random64(), random64(), random64()};

    check_reset_trigger();
  endfunction

  function automatic void setup();
    failed = 0;
    cycle = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    if (!$value$plusargs("show_tag=%h", show_tag)) show_tag = -1;
    show_beats = $test$plusargs("show_beats");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0667;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    case_path = seed != 0 ? $sformatf("tests/cases/%s_%0d.txt", test_name, seed) : $sformatf("tests/cases/%s.txt", test_name);
    case_file = $fopen(case_path, "r");
    if (case_file == 0) fail($sformatf("cannot open %s", case_path));
    $display("run %s from %s, clock %0d ps", test_name, case_path, period_ps);
    prng = 64'h9E3779B97F4A7C15 ^ 64'(seed);

    watchdog = 100000;
    cycle = 0;
    started = 0;
    in_reset = 0;
    edges_in_reset = 0;
    edges_since_release = 3;
    resets_done = 0;
    reset_in_transfers = 0;
    reset_out_transfers = 0;
    rise_time = 0;
    snapped = 0;
    latency_bound = 0;
    latency_accepted = 0;
    latency_count = 0;
    latency_max = 0;
    reset_armed = 0;
    skip_to_reset_point = 0;
    offering = 0;
    offer_held = 0;
    wait_cycles = 0;
    valid_percent = 100;
    blocked_quiet = 0;
    blocked_end = 0;
    blocked_reset = 0;
    blocked_lanes = 0;
    flood_left = 0;
    repeat_left = 0;
    skip_to_label = 0;
    finished = 0;
    failed = 0;
    last_transfer = 0;
    accepted_packets = 0;
    out_mode = 0;
    out_value = 0;
    out_held = 0;
    stall_run = 0;
    previous_hold = 0;
    records_owed = 0;
    in_batch = 0;
    out_batch = 0;
    busy_run = 0;
    dropped_since_reset = 0;
    loads_since_reset = 0;
    error_seen = 0;
    batch_ends_in = 0;
    markers_sent = 0;
    drop_fence = 0;
    load_fences.delete();
    load_wait_seen = 0;
    load_wait_expected = 0;
    done_delay = 0;
    marker_history = '0;
    beat_at_last_edge = 0;
    lanes = 0;
    start_armed = 0;
    end_armed = 0;
    start_cycle = 0;
    window_length = 0;
    rate_armed = 0;
    batch_tile_beats = 0;
    beats_out = 0;
    tile_records_out = 0;
    responses_out = 0;
    markers_out = 0;
    for (int k = 0; k < 65536; k++) begin
      tag_left[k] = 0;
      tag_timed[k] = 0;
    end

    clk = 1'b0;
    rst_n = 1'b1;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
  endfunction

  // in_ready and out_valid move only in the time step of a rising clk edge
  always @(in_ready) begin
    if ($realtime != rise_time) fail($sformatf("in_ready changed %0d ps after the rising edge",
                                               int'(($realtime - rise_time) * 1000.0 + 0.5)));
  end

  always @(out_valid) begin
    if ($realtime != rise_time) fail($sformatf("out_valid changed %0d ps after the rising edge",
                                               int'(($realtime - rise_time) * 1000.0 + 0.5)));
  end

  initial begin
    setup();
    forever begin
      sample();
      rise_time = $realtime;
      clk = 1'b1;
      #0.001;
      snap_status = cp_status;
      snap_data = out_data;
      snapped = 1;
      if (cycle == 3) begin
        // first reset, asserted after power-up so that the bench sees it fall
        reset_length = 8;
        fall_ps = high_ps / 2;
      end else begin
        drive();
      end
      if (fall_ps > 0 && fall_ps < high_ps) begin
        #((fall_ps - 1) / 1000.0);
        rst_n = 1'b0;
        reset_fell();
        #((high_ps - fall_ps) / 1000.0);
      end else begin
        #((high_ps - 1) / 1000.0);
      end
      clk = 1'b0;
      if (fall_ps >= high_ps) begin
        #((fall_ps - high_ps) / 1000.0);
        rst_n = 1'b0;
        reset_fell();
        #((period_ps - fall_ps) / 1000.0);
      end else begin
        #(low_ps / 1000.0);
      end
    end
  end

endmodule
