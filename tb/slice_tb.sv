// Attribution slice testbench
module slice_tb;
  import slice_tb_pkg::*;

  localparam int RESET_CYCLES = 1;
  localparam int WATCHDOG_IDLE = 6000;
  localparam int MAX_ERRORS = 10;

  localparam int PROFILE_MIXED = 0;
  localparam int PROFILE_WORKLOAD = 1;
  localparam int PROFILE_COLD = 2;
  localparam int PROFILE_SATURATE = 3;

  localparam int RULE_NONE = 0;
  localparam int RULE_BEAT1 = 1;
  localparam int RULE_FILL = 2;

  localparam int FLUSH_CREDIT_CYCLES = 8;
  localparam int FLUSH_DONE_WAIT = 1000;
  localparam int PORT_HOLD_CYCLES = 60;
  localparam int PORT_DRAIN_CYCLES = 100;
  localparam int HINT_LATENCY_CYCLES = 6;
  localparam real RATE_FLOOR = 0.98;

  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM = 2;

  // design ports
  logic         clk = 1'b0;
  logic         rst;
  logic         rec_valid;
  logic [41:0]  rec_data;
  logic         rec_credit;
  logic         req_valid;
  logic         req_write;
  logic [32:0]  req_line;
  logic [3:0]   req_index;
  logic         req_beat;
  logic [255:0] req_data;
  logic         req_credit;
  logic         rsp_valid;
  logic [3:0]   rsp_index;
  logic         rsp_beat;
  logic [255:0] rsp_data;
  logic         hint_valid;
  logic [63:0]  hint_data;
  logic         hint_credit;
  logic         flush_start;
  logic         flush_done;
  logic         event_miss;
  logic         event_writeback;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  attribution_slice dut (
    .clk             (clk),
    .rst             (rst),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_credit      (rec_credit),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_line        (req_line),
    .req_index       (req_index),
    .req_beat        (req_beat),
    .req_data        (req_data),
    .req_credit      (req_credit),
    .rsp_valid       (rsp_valid),
    .rsp_index       (rsp_index),
    .rsp_beat        (rsp_beat),
    .rsp_data        (rsp_data),
    .hint_valid      (hint_valid),
    .hint_data       (hint_data),
    .hint_credit     (hint_credit),
    .flush_start     (flush_start),
    .flush_done      (flush_done),
    .event_miss      (event_miss),
    .event_writeback (event_writeback),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Reference state of one page. The counts since the baseline (the table
  // entry at first touch or at the last reset, or cold after a clear) bound
  // the folded total where slot counts saturated.
  typedef struct packed {
    logic             sent;
    entry_t           expected;
    entry_t           baseline;
    logic             cleared;
    logic [15:0][23:0] counted;
    logic [1:0]       chain;
    logic [15:0]      owners;
    logic [31:0]      ever;
    logic [63:0]      last_sent;
  } page_state_t;

  // One state of a page after a record, as a hint may report it. Hints of a
  // page match these states in order.
  typedef struct packed {
    logic [1:0]  class_code;
    logic [3:0]  owner;
    logic [19:0] low;
    logic [19:0] high;
  } snapshot_t;

  typedef struct packed {
    logic       filled;
    logic [1:0] written;
    logic [3:0] index;
  } line_state_t;

  typedef struct packed {
    longint unsigned due;
    logic [3:0]      index;
    logic            beat;
    logic [255:0]    data;
  } response_t;

  // run control
  bit              bench_ready = 1'b0;
  string           test_name;
  real             period_ns;
  longint unsigned rng_state;
  longint unsigned table_seed;
  longint unsigned cycle;
  longint unsigned cycle_limit;
  longint unsigned last_progress;
  int              errors;
  int              profile;

  // table and reference
  entry_t          table_model [logic [35:0]];
  entry_t          preset_model [logic [35:0]];
  page_state_t     pages [logic [35:0]];
  snapshot_t       history [logic [35:0]][$];
  bit              lines_touched [logic [32:0]];
  line_state_t     resident [logic [32:0]];
  logic [32:0]     victim_expected [logic [32:0]];
  bit              invalid_way_expected [logic [32:0]];
  int              set_allocated [64];

  // record stream
  logic [41:0]     record_queue [$];
  int              generator;
  int              generator_budget;
  int              send_gap_percent;
  int              rec_available;
  int              rec_outstanding;
  int              rec_returning;
  longint unsigned records_sent;
  longint unsigned class_changes;

  // workload stream
  logic [32:0]     workload_base;
  logic [32:0]     workload_recent [$];
  int              workload_lines;
  int              workload_period;
  int              workload_window;
  int              workload_hosts;
  int              workload_clears;
  longint unsigned window_first;
  longint unsigned window_last;
  longint unsigned window_first_cycle;
  longint unsigned window_last_cycle;

  // random stream
  logic [32:0]     footprint [$];
  int              clear_percent;
  int              drop_percent;
  int              tag_counter;

  // table port
  logic            fill_waiting [16];
  logic [32:0]     fill_line [16];
  int              fill_beats_left [16];
  int              next_rule;
  logic [32:0]     next_line;
  logic [3:0]      next_index;
  logic [1:0]      beats_sent [16];
  int              duplicate_percent;
  bit              stale_after_reset;
  longint unsigned flush_start_cycle;
  response_t       response_queue [$];
  int              latency_min;
  int              latency_max;
  int              gap_min;
  int              gap_max;
  int              beat_order;
  int              max_outstanding;

  // spine request slots and the table port behind them
  port_beat_t      port_waiting [$];
  port_beat_t      port_log [$];
  bit              port_logging;
  int              req_release;
  longint unsigned last_request_cycle;

  // credits returned to the slice
  longint unsigned req_credit_due [$];
  longint unsigned hint_credit_due [$];
  int              req_delay_min;
  int              req_delay_max;
  int              hint_delay_min;
  int              hint_delay_max;
  bit              req_hold;
  bit              hint_hold;
  int              hint_release;
  logic [35:0]     last_hint_page;
  longint unsigned hint_cycle [logic [35:0]];

  // flush and reset
  bit              flush_request;
  bit              flushing;
  int              flush_count;
  int              flush_beats;
  int              flush_done_waiting;
  longint unsigned flush_done_cycle;
  int              reset_left;
  int              reset_count;
  bit              reset_on_write_beat;
  longint unsigned last_hint_cycle;
  longint unsigned idle_mark;

  // one page traced for diagnosis
  logic [35:0]     trace_page;
  bit              tracing;

  // hint latency probe
  logic [35:0]     probe_page;
  bit              probe_armed;
  bit              probe_waiting;
  longint unsigned probe_sent_cycle;
  longint unsigned probe_latency;

  // event counts since the last reset
  longint unsigned fills_seen;
  longint unsigned pairs_seen;
  longint unsigned misses_seen;
  longint unsigned writebacks_seen;
  longint unsigned hints_seen;
  longint unsigned hints_total;

  // report a failed check
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
      $finish;
    end
  endfunction

  // pseudo-random numbers
  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic int unsigned random32();
    rng_state = mix64(rng_state);
    return rng_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // table content before the run
  function automatic logic [3:0] dominant_host(logic [35:0] page);
    longint unsigned hash;
    hash = mix64({28'd0, page} ^ 64'h5A5A);
    return hash[3:0];
  endfunction

  function automatic entry_t slot_entry(longint unsigned hash, int used, logic [3:0] first_host, int count_low, int count_high);
    entry_t entry;
    logic [3:0] step;
    longint unsigned bits;
    entry = '0;
    step = {hash[7:5], 1'b1};
    bits = mix64(hash);
    for (int slot = 0; slot < used; slot++) begin
      entry = set_slot(entry, slot, first_host + 4'(slot) * step,
                       11'(count_low + int'(bits[16*slot +: 16] % (count_high - count_low + 1))));
    end
    return entry;
  endfunction

  function automatic entry_t folded_entry(longint unsigned hash, longint unsigned total_low, longint unsigned total_high);
    logic [15:0] hosts;
    longint unsigned bits;
    bits = mix64(hash ^ 64'h77);
    hosts = bits[15:0] | (16'h001F << bits[19:16]) | (16'h001F >> (16 - bits[19:16]));
    return make_folded(hosts, total_low + bits[63:32] % (total_high - total_low + 1));
  endfunction

  function automatic entry_t initial_entry(logic [35:0] page);
    longint unsigned hash;
    int kind;
    hash = mix64({28'd0, page} ^ table_seed);
    kind = int'(hash[63:56] % 100);
    case (profile)
      PROFILE_WORKLOAD: begin
        if (kind < 5) return '0;
        if (kind < 15) return slot_entry(hash, 1, dominant_host(page), 1, 300);
        if (kind < 85) return slot_entry(hash, 2 + int'(hash[9:8] % 3), hash[13:10], 1, 300);
        return folded_entry(hash, 64, 90000);
      end
      PROFILE_COLD: begin
        if (kind < 85) return '0;
        return slot_entry(hash, 1, hash[13:10], 1, 40);
      end
      PROFILE_SATURATE: begin
        if (kind < 45) return slot_entry(hash, 4, hash[13:10], 1990, 2047);
        if (kind < 65) return slot_entry(hash, 2 + int'(hash[9:8] % 2), hash[13:10], 2000, 2047);
        if (kind < 80) return folded_entry(hash, TOTAL_MAX - 40, TOTAL_MAX);
        return folded_entry(hash, HINT_TOTAL_MAX - 30, HINT_TOTAL_MAX + 30);
      end
      default: begin
        if (kind < 25) return '0;
        if (kind < 50) return slot_entry(hash, 1, hash[13:10], 1, 120);
        if (kind < 65) return slot_entry(hash, 2, hash[13:10], 1, 200);
        if (kind < 82) return slot_entry(hash, 3 + int'(hash[8]), hash[13:10], 1, 2047);
        return folded_entry(hash, 8, 300000);
      end
    endcase
  endfunction

  // first touch of a line fixes its table content
  function automatic void touch_line(logic [32:0] line);
    logic [35:0] page;
    page_state_t state;
    if (lines_touched.exists(line)) begin
      return;
    end
    lines_touched[line] = 1'b1;
    for (int offset = 0; offset < 8; offset++) begin
      page = page_of(line, offset);
      table_model[page] = preset_model.exists(page) ? preset_model[page] : initial_entry(page);
      state = '0;
      state.expected = table_model[page];
      state.baseline = table_model[page];
      state.chain = entry_class(table_model[page]);
      if (state.chain == CLASS_OWNED) begin
        state.owners = 16'd1 << owner_host(table_model[page]);
      end
      state.ever = entry_total(table_model[page]);
      pages[page] = state;
    end
  endfunction

  function automatic void preset_page(logic [35:0] page, entry_t entry);
    if (lines_touched.exists(page[35:3])) begin
      fail($sformatf("preset of page %h after its line was touched", page));
    end
    preset_model[page] = entry;
  endfunction

  function automatic logic [32:0] fresh_line(logic [5:0] set);
    tag_counter++;
    return {27'(table_seed[40:14] + 27'(tag_counter) * 27'd40503), set};
  endfunction

  // bounds of a folded total
  function automatic void total_bounds(page_state_t state, output longint unsigned low, output longint unsigned high);
    entry_t base;
    longint unsigned accesses;
    base = state.cleared ? '0 : state.baseline;
    accesses = 0;
    for (int host = 0; host < 16; host++) begin
      accesses += state.counted[host];
    end
    high = entry_total(base) + accesses;
    low = base[63] ? longint'(folded_total(base)) : 0;
    for (int host = 0; host < 16; host++) begin
      longint unsigned share;
      share = longint'(host_count(base, 4'(host))) + state.counted[host];
      low += (share > COUNT_MAX) ? COUNT_MAX : share;
    end
    if (high > TOTAL_MAX) high = TOTAL_MAX;
    if (low > TOTAL_MAX) low = TOTAL_MAX;
  endfunction

  function automatic snapshot_t snapshot(page_state_t state);
    snapshot_t result;
    longint unsigned low;
    longint unsigned high;
    result.class_code = entry_class(state.expected);
    result.owner = (result.class_code == CLASS_OWNED) ? owner_host(state.expected) : 4'd0;
    if (state.expected[63]) begin
      total_bounds(state, low, high);
    end else begin
      low = entry_total(state.expected);
      high = low;
    end
    result.low = 20'((low > HINT_TOTAL_MAX) ? HINT_TOTAL_MAX : low);
    result.high = 20'((high > HINT_TOTAL_MAX) ? HINT_TOTAL_MAX : high);
    return result;
  endfunction

  // apply one record to the reference
  function automatic void apply_record(logic [41:0] record);
    logic [35:0] page;
    logic [3:0] host;
    logic [1:0] op;
    page_state_t state;
    entry_t previous;
    page = record[41:6];
    host = record[5:2];
    op = record[1:0];
    if (op == OP_NONE) begin
      return;
    end
    touch_line(page[35:3]);
    state = pages[page];
    previous = state.expected;
    state.sent = 1'b1;
    state.last_sent = cycle;
    if (tracing && page == trace_page) begin
      $display("trace cycle %0d: record %0d host %0d op %0d on %h", cycle, records_sent, host, op, previous);
    end
    if (op == OP_CLEAR) begin
      state.expected = '0;
      state.cleared = 1'b1;
      state.counted = '0;
    end else begin
      state.expected = entry_access(state.expected, host);
      state.ever = state.ever + 32'd1;
      if (state.counted[host] != 24'hFF_FFFF) begin
        state.counted[host] = state.counted[host] + 24'd1;
      end
    end
    if (entry_class(previous) == CLASS_COLD && entry_class(state.expected) == CLASS_OWNED) begin
      state.owners |= 16'd1 << host;
    end
    if (entry_class(previous) != entry_class(state.expected)) begin
      class_changes++;
    end
    pages[page] = state;
    history[page].push_back(snapshot(state));
    if (history[page].size() > 8192) begin
      void'(history[page].pop_front());
    end
  endfunction

  // record generators
  function automatic logic [41:0] workload_record();
    logic [32:0] line;
    logic [35:0] page;
    logic [3:0] host;
    logic [1:0] op;
    if (records_sent % workload_period == 0 || workload_recent.size() == 0) begin
      line = workload_base + 33'(workload_lines);
      workload_lines++;
      workload_recent.push_back(line);
      if (workload_recent.size() > workload_window) begin
        void'(workload_recent.pop_front());
      end
    end else begin
      line = workload_recent[random_range(0, workload_recent.size() - 1)];
    end
    page = page_of(line, random_range(0, 7));
    host = chance(90) ? dominant_host(page) + 4'(random_range(0, workload_hosts - 1)) : 4'(random32());
    op = (random_range(0, 999) < workload_clears) ? OP_CLEAR : 2'(random32() & 1);
    return make_record(page, host, op);
  endfunction

  function automatic logic [41:0] random_record();
    logic [32:0] line;
    logic [35:0] page;
    logic [3:0] host;
    logic [1:0] op;
    line = footprint[random_range(0, footprint.size() - 1)];
    page = page_of(line, chance(50) ? random_range(0, 1) : random_range(0, 7));
    host = dominant_host(page) + 4'(random_range(0, 5));
    op = chance(clear_percent) ? OP_CLEAR : 2'(random32() & 1);
    if (chance(drop_percent)) begin
      op = OP_NONE;
    end
    return make_record(page, host, op);
  endfunction

  // judge a hint
  function automatic void check_hint(logic [63:0] hint);
    logic [35:0] page;
    page_state_t state;
    int match;
    page = hint_page(hint);
    if (tracing && page == trace_page) begin
      $display("trace cycle %0d: hint %h", cycle, hint);
    end
    if (!pages.exists(page) || !pages[page].sent) begin
      fail($sformatf("hint %h for page %h that no record touched", hint, page));
      return;
    end
    state = pages[page];
    if (hint_old(hint) == hint_new(hint) || hint_old(hint) == 2'd3 || hint_new(hint) == 2'd3) begin
      fail($sformatf("hint %h has classes %0d to %0d", hint, hint_old(hint), hint_new(hint)));
    end
    case (hint_new(hint))
      CLASS_COLD: begin
        if (hint_host(hint) != 0 || hint_total(hint) != 0) begin
          fail($sformatf("cold hint %h carries host %0d total %0d", hint, hint_host(hint), hint_total(hint)));
        end
      end
      CLASS_OWNED: begin
        if (hint_total(hint) == 0 || hint_total(hint) > COUNT_MAX) begin
          fail($sformatf("owned hint %h has total %0d", hint, hint_total(hint)));
        end
        if (!state.owners[hint_host(hint)]) begin
          fail($sformatf("owned hint %h names host %0d, which never owned page %h (owners %h)",
                         hint, hint_host(hint), page, state.owners));
        end
      end
      CLASS_SHARED: begin
        if (hint_host(hint) != 0 || hint_total(hint) < 2) begin
          fail($sformatf("shared hint %h carries host %0d total %0d", hint, hint_host(hint), hint_total(hint)));
        end
      end
      default: ;
    endcase
    if (idle_mark != 0 && state.last_sent < idle_mark) begin
      fail($sformatf("hint %h for page %h left after the slice had been idle since cycle %0d, and the page's last record was at cycle %0d",
                     hint, page, idle_mark, state.last_sent));
    end
    if (hint_total(hint) > state.ever) begin
      fail($sformatf("hint %h for page %h has total %0d, above the %0d accesses the page has seen",
                     hint, page, hint_total(hint), state.ever));
    end
    match = -1;
    for (int k = 0; k < history[page].size(); k++) begin
      snapshot_t candidate;
      candidate = history[page][k];
      if (candidate.class_code == hint_new(hint) && candidate.owner == hint_host(hint) &&
          hint_total(hint) >= candidate.low && hint_total(hint) <= candidate.high) begin
        match = k;
        break;
      end
    end
    if (match < 0) begin
      fail($sformatf("hint %h for page %h (class %0d, host %0d, total %0d) matches no later state of the page",
                     hint, page, hint_new(hint), hint_host(hint), hint_total(hint)));
    end else begin
      for (int k = 0; k <= match; k++) begin
        void'(history[page].pop_front());
      end
    end
    if (hint_old(hint) != state.chain) begin
      fail($sformatf("hint %h for page %h starts from class %0d, but the last hint or the table left class %0d",
                     hint, page, hint_old(hint), state.chain));
    end
    state.chain = hint_new(hint);
    pages[page] = state;
  endfunction

  // take a fill read
  function automatic void take_fill_read();
    logic [32:0] line;
    logic [5:0] set;
    logic [255:0] beat_data [2];
    int first_beat;
    longint unsigned due;
    line = req_line;
    set = set_of(line);
    fills_seen++;
    if (req_beat != 1'b0) begin
      fail($sformatf("fill read for line %h carries beat 1", line));
    end
    if (victim_expected.exists(line)) begin
      if (!(next_rule == RULE_FILL && next_line == victim_expected[line])) begin
        fail($sformatf("miss on line %h evicted %s, expected the least recently used line %h",
                       line, (next_rule == RULE_FILL) ? $sformatf("line %h", next_line) : "no line",
                       victim_expected[line]));
      end
      victim_expected.delete(line);
    end
    if (invalid_way_expected.exists(line)) begin
      if (next_rule == RULE_FILL) begin
        fail($sformatf("miss on line %h evicted line %h while its set had an invalid way", line, next_line));
      end
      invalid_way_expected.delete(line);
    end
    if (!lines_touched.exists(line)) begin
      fail($sformatf("fill read for line %h that no record touched", line));
      touch_line(line);
    end
    if (resident.exists(line)) begin
      fail($sformatf("fill read for line %h, which is already pending or valid (index %0d)",
                     line, resident[line].index));
    end else begin
      if (set_allocated[set] >= 2) begin
        fail($sformatf("fill read for line %h with both ways of set %0d still allocated (no writeback first)",
                       line, set));
      end
      resident[line] = '{filled: 1'b0, written: 2'b00, index: req_index};
      set_allocated[set]++;
    end
    if (fill_waiting[req_index]) begin
      fail($sformatf("fill read for line %h on index %0d, which still waits for line %h",
                     line, req_index, fill_line[req_index]));
    end
    if (next_rule == RULE_FILL) begin
      if (next_index != req_index || set_of(next_line) != set) begin
        fail($sformatf("fill read for line %h on index %0d after the writeback of line %h on index %0d",
                       line, req_index, next_line, next_index));
      end
      next_rule = RULE_NONE;
    end
    if (tracing && line == trace_page[35:3]) begin
      $display("trace cycle %0d: fill read on index %0d, table entry %h", cycle, req_index, table_model[trace_page]);
    end
    fill_waiting[req_index] = 1'b1;
    beats_sent[req_index] = 2'b00;
    fill_line[req_index] = line;
    fill_beats_left[req_index] = 2;

    // capture the line as the port rule sees it now
    for (int beat = 0; beat < 2; beat++) begin
      for (int i = 0; i < 4; i++) begin
        beat_data[beat][64*i +: 64] = table_model[page_of(line, 4*beat + i)];
      end
    end

    // schedule both beats
    case (beat_order)
      1: first_beat = 0;
      2: first_beat = 1;
      default: first_beat = random_range(0, 1);
    endcase
    due = cycle + longint'(random_range(latency_min, latency_max)) - 1;
    response_queue.push_back('{due: due, index: req_index, beat: 1'(first_beat), data: beat_data[first_beat]});
    due = due + longint'(random_range(gap_min, gap_max));
    response_queue.push_back('{due: due, index: req_index, beat: 1'(1 - first_beat), data: beat_data[1 - first_beat]});
  endfunction

  // take one write beat
  function automatic void take_write_beat();
    logic [32:0] line;
    logic [5:0] set;
    line_state_t state;
    entry_t entry;
    line = req_line;
    set = set_of(line);
    if (!resident.exists(line)) begin
      fail($sformatf("write beat %0d for line %h, which holds no allocation", req_beat, line));
    end else begin
      state = resident[line];
      if (!state.filled) begin
        fail($sformatf("write beat %0d for line %h before its fill returned", req_beat, line));
      end
      if (state.written[req_beat]) begin
        fail($sformatf("write beat %0d for line %h sent twice", req_beat, line));
      end
      if (req_beat && !state.written[0]) begin
        fail($sformatf("write beat 1 for line %h before its beat 0", line));
      end
      if (!req_beat) begin
        next_rule = RULE_BEAT1;
        next_line = line;
        next_index = req_index;
      end
      state.written[req_beat] = 1'b1;
      resident[line] = state;
      if (state.written == 2'b11) begin
        resident.delete(line);
        set_allocated[set]--;
        pairs_seen++;
        if (!flushing && fill_waiting[req_index]) begin
          fail($sformatf("writeback of line %h carries index %0d, which waits for a fill", line, req_index));
        end
        if (!flushing || req_index != 0) begin
          next_rule = RULE_FILL;
          next_line = line;
          next_index = req_index;
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      entry = req_data[64*i +: 64];
      if (!entry_well_formed(entry)) begin
        fail($sformatf("write beat for line %h holds a malformed entry %h at offset %0d", line, entry, 4*req_beat + i));
      end
      table_model[page_of(line, 4*req_beat + i)] = entry;
      if (tracing && page_of(line, 4*req_beat + i) == trace_page) begin
        $display("trace cycle %0d: written back on index %0d as %h", cycle, req_index, entry);
      end
    end
    if (reset_on_write_beat && req_beat == 1'b0) begin
      reset_on_write_beat = 1'b0;
      reset_left = RESET_CYCLES;
    end
  endfunction

  // sample the slice outputs
  task automatic take_outputs();
    // record credits
    rec_available += rec_returning;
    rec_returning = 0;
    if (rec_credit) begin
      last_progress = cycle;
      if (flushing && cycle > flush_start_cycle + FLUSH_CREDIT_CYCLES) begin
        fail($sformatf("record credit %0d cycles into a flush, so S0 took a record", cycle - flush_start_cycle));
      end
      if (rec_outstanding == 0) begin
        fail("record credit returned with no record outstanding");
      end else begin
        rec_outstanding--;
        rec_returning = 1;
      end
    end

    // request beats
    if (req_valid) begin
      last_progress = cycle;
      if (req_credit_due.size() >= REQ_CREDITS) begin
        fail("request beat sent without a credit");
      end
      req_credit_due.push_back(cycle + longint'(random_range(req_delay_min, req_delay_max)));
      port_waiting.push_back('{sent: cycle, left: 0, write: req_write, line: req_line, index: req_index, beat: req_beat});
      last_request_cycle = cycle;
      if (flushing && req_write) begin
        flush_beats++;
      end
      if (next_rule == RULE_BEAT1 && !(req_write && req_beat && req_line == next_line && req_index == next_index)) begin
        fail($sformatf("request (write %0d, line %h, index %0d, beat %0d) between the two write beats of line %h",
                       req_write, req_line, req_index, req_beat, next_line));
        next_rule = RULE_NONE;
      end else if (next_rule == RULE_FILL && req_write) begin
        fail($sformatf("request (line %h, index %0d) between the writeback of line %h and the fill read of its miss",
                       req_line, req_index, next_line));
        next_rule = RULE_NONE;
      end else if (next_rule == RULE_BEAT1) begin
        next_rule = RULE_NONE;
      end
      if (req_index >= PENDING_LINES) begin
        fail($sformatf("request index %0d is not below %0d", req_index, PENDING_LINES));
      end else if (req_write) begin
        take_write_beat();
      end else begin
        take_fill_read();
      end
    end

    // hints
    if (hint_valid) begin
      last_progress = cycle;
      last_hint_cycle = cycle;
      hints_seen++;
      hints_total++;
      last_hint_page = hint_page(hint_data);
      hint_cycle[hint_page(hint_data)] = cycle;
      if (hint_credit_due.size() >= HINT_CREDITS) begin
        fail("hint sent without a credit");
      end
      hint_credit_due.push_back(cycle + longint'(random_range(hint_delay_min, hint_delay_max)));
      check_hint(hint_data);
      if (probe_waiting && hint_page(hint_data) == probe_page) begin
        probe_waiting = 1'b0;
        probe_latency = cycle - probe_sent_cycle;
      end
    end

    // flush completion
    if (flush_done) begin
      last_progress = cycle;
      if (!flushing) begin
        fail("flush_done without a flush");
      end
      flushing = 1'b0;
      flush_count++;
      flush_done_cycle = cycle;
      flush_done_waiting = port_waiting.size();
      if (resident.size() != 0) begin
        foreach (resident[line]) begin
          fail($sformatf("flush_done while line %h is still allocated (filled %0d, written %b)",
                         line, resident[line].filled, resident[line].written));
          break;
        end
      end
      for (int index = 0; index < 16; index++) begin
        if (fill_waiting[index]) begin
          fail($sformatf("flush_done while index %0d waits for a fill", index));
        end
      end
      if (next_rule != RULE_NONE) begin
        fail($sformatf("flush_done while the miss on index %0d owes its fill read", next_index));
        next_rule = RULE_NONE;
      end
    end

    // counter events
    if (event_miss) begin
      last_progress = cycle;
      misses_seen++;
    end
    if (event_writeback) begin
      last_progress = cycle;
      writebacks_seen++;
    end
  endtask

  // clear the spine side at a reset
  function automatic void reset_spine();
    page_state_t state;
    rec_available = REC_CREDITS;
    rec_outstanding = 0;
    rec_returning = 0;
    req_credit_due.delete();
    port_waiting.delete();
    hint_credit_due.delete();
    response_queue.delete();
    resident.delete();
    for (int set = 0; set < 64; set++) begin
      set_allocated[set] = 0;
    end
    for (int index = 0; index < 16; index++) begin
      fill_waiting[index] = 1'b0;
      fill_line[index] = '0;
      fill_beats_left[index] = 0;
      beats_sent[index] = 2'b00;
    end
    next_rule = RULE_NONE;
    next_line = '0;
    next_index = '0;
    flush_request = 1'b0;
    flushing = 1'b0;
    idle_mark = 0;
    fills_seen = 0;
    pairs_seen = 0;
    misses_seen = 0;
    writebacks_seen = 0;
    hints_seen = 0;

    // the slice loses its dirty lines, so the table becomes the reference
    foreach (pages[page]) begin
      state = pages[page];
      state.expected = table_model[page];
      state.baseline = table_model[page];
      state.cleared = 1'b0;
      state.counted = '0;
      state.chain = entry_class(table_model[page]);
      state.owners = (state.chain == CLASS_OWNED) ? (16'd1 << owner_host(table_model[page])) : 16'd0;
      state.ever = entry_total(table_model[page]);
      pages[page] = state;
      history[page].delete();
    end
  endfunction

  // drive the slice inputs for the next edge
  task automatic drive_inputs();
    int pick;
    logic [41:0] record;
    port_beat_t departing;

    rec_valid = 1'b0;
    rec_data = {10'(random32()), random32()};
    req_credit = 1'b0;
    rsp_valid = 1'b0;
    rsp_index = 4'(random32());
    rsp_beat = 1'(random32());
    for (int i = 0; i < 8; i++) begin
      rsp_data[32*i +: 32] = random32();
    end
    hint_credit = 1'b0;
    flush_start = 1'b0;

    // reset
    if (reset_left > 0) begin
      if (!rst) begin
        reset_spine();
        reset_count++;
        $display("cycle %0d: reset %0d asserted", cycle, reset_count);
      end
      rst = 1'b1;
      reset_left--;
      return;
    end
    if (rst && stale_after_reset) begin
      rsp_valid = 1'b1;
    end
    rst = 1'b0;

    // records
    if (rec_available > 0 && !(send_gap_percent > 0 && chance(send_gap_percent))) begin
      if (record_queue.size() == 0 && generator_budget > 0) begin
        case (generator)
          GEN_WORKLOAD: record_queue.push_back(workload_record());
          GEN_RANDOM: record_queue.push_back(random_record());
          default: ;
        endcase
        if (generator != GEN_NONE) begin
          generator_budget--;
        end
      end
      if (record_queue.size() > 0) begin
        record = record_queue.pop_front();
        rec_valid = 1'b1;
        rec_data = record;
        rec_available--;
        rec_outstanding++;
        records_sent++;
        last_progress = cycle;
        apply_record(record);
        if (probe_armed && record[41:6] == probe_page) begin
          probe_armed = 1'b0;
          probe_waiting = 1'b1;
          probe_sent_cycle = cycle;
        end
        if (records_sent == window_first) window_first_cycle = cycle;
        if (records_sent == window_last) window_last_cycle = cycle;
      end
    end

    // request credits, one for each beat that leaves the table port
    if ((!req_hold || req_release > 0) && req_credit_due.size() > 0 && req_credit_due[0] <= cycle) begin
      void'(req_credit_due.pop_front());
      req_credit = 1'b1;
      if (req_hold) begin
        req_release--;
      end
      departing = port_waiting.pop_front();
      departing.left = cycle;
      if (port_logging) begin
        port_log.push_back(departing);
      end
    end

    // fill beats
    pick = -1;
    for (int i = 0; i < response_queue.size(); i++) begin
      if (response_queue[i].due <= cycle && (pick < 0 || response_queue[i].due < response_queue[pick].due)) begin
        pick = i;
      end
    end
    if (pick >= 0) begin
      rsp_valid = 1'b1;
      rsp_index = response_queue[pick].index;
      rsp_beat = response_queue[pick].beat;
      rsp_data = response_queue[pick].data;
      beats_sent[rsp_index][rsp_beat] = 1'b1;
      if (tracing && fill_line[rsp_index] == trace_page[35:3]) begin
        $display("trace cycle %0d: fill beat %0d on index %0d", cycle, rsp_beat, rsp_index);
      end
      fill_beats_left[rsp_index]--;
      if (fill_beats_left[rsp_index] == 0) begin
        fill_waiting[rsp_index] = 1'b0;
        if (resident.exists(fill_line[rsp_index])) begin
          resident[fill_line[rsp_index]].filled = 1'b1;
        end
      end
      response_queue.delete(pick);
    end else if (!rsp_valid && duplicate_percent > 0 && chance(duplicate_percent) && chance(30)) begin
      rsp_valid = 1'b1;
      rsp_index = 4'(random_range(PENDING_LINES, 15));
    end else if (!rsp_valid && duplicate_percent > 0 && chance(duplicate_percent)) begin
      // Repeat a beat already taken while the other is still due, since
      // only then is the index sure to be waiting for the other beat alone.
      for (int index = 0; index < 16; index++) begin
        if (fill_waiting[index] && fill_beats_left[index] == 1) begin
          rsp_valid = 1'b1;
          rsp_index = 4'(index);
          rsp_beat = beats_sent[index][1];
          break;
        end
      end
    end

    // hint credits
    if ((!hint_hold || hint_release > 0) && hint_credit_due.size() > 0 && hint_credit_due[0] <= cycle) begin
      void'(hint_credit_due.pop_front());
      hint_credit = 1'b1;
      if (hint_hold) begin
        hint_release--;
      end
    end

    // flush
    if (flush_request && !flushing) begin
      flush_request = 1'b0;
      flushing = 1'b1;
      flush_start = 1'b1;
      flush_start_cycle = cycle;
      flush_beats = 0;
    end
  endtask

  function automatic int fills_outstanding();
    int waiting;
    waiting = 0;
    for (int index = 0; index < 16; index++) begin
      waiting += int'(fill_waiting[index]);
    end
    return waiting;
  endfunction

  // watchdog
  function automatic void check_watchdog();
    int waiting;
    waiting = fills_outstanding();
    if (waiting > max_outstanding) begin
      max_outstanding = waiting;
    end
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL %s: watchdog, cycle limit %0d reached", test_name, cycle_limit);
      $finish;
    end
    if (!req_hold && !hint_hold && cycle - last_progress > WATCHDOG_IDLE &&
        (record_queue.size() > 0 || rec_outstanding > 0 || flushing || waiting > 0)) begin
      $display("BENCH FAIL %s: watchdog, no progress since cycle %0d (queue %0d, outstanding %0d, flushing %0d, fills %0d)",
               test_name, last_progress, record_queue.size(), rec_outstanding, flushing, waiting);
      $finish;
    end
  endfunction

  // cycle engine
  always @(negedge clk) begin
    if (bench_ready) begin
      run_cycle();
    end
  end

  task automatic run_cycle();
    cycle++;
    if (rst) begin
      if (rec_credit || req_valid || hint_valid || flush_done || event_miss || event_writeback) begin
        fail($sformatf("output active during reset (rec_credit %b req_valid %b hint_valid %b flush_done %b events %b%b)",
                       rec_credit, req_valid, hint_valid, flush_done, event_miss, event_writeback));
      end
    end else begin
      take_outputs();
    end
    check_watchdog();
    drive_inputs();
  endtask

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7407;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // test steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(logic [35:0] page, logic [3:0] host, logic [1:0] op);
    record_queue.push_back(make_record(page, host, op));
  endtask

  task automatic wait_sent();
    while (record_queue.size() > 0 || generator_budget > 0) begin
      @(posedge clk);
    end
  endtask

  // wait until every record and fill has left the slice
  task automatic quiesce();
    int quiet;
    quiet = 0;
    while (quiet < 24) begin
      @(posedge clk);
      if (record_queue.size() == 0 && generator_budget == 0 && rec_outstanding == 0 &&
          rec_returning == 0 && response_queue.size() == 0 && !flushing && !flush_request) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic wait_port_empty();
    while (port_waiting.size() > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic flush_and_wait();
    int flushes;
    int resets;
    flushes = flush_count;
    resets = reset_count;
    flush_request = 1'b1;
    while (flush_count == flushes && reset_count == resets) begin
      @(posedge clk);
    end
  endtask

  // The slice is idle by the drain rule once no record, request, fill or
  // hint has moved for 64 cycles, so no hint of an older record may follow.
  task automatic wait_hints_idle();
    while (hint_credit_due.size() > 0 || cycle - last_hint_cycle < 64) begin
      @(posedge clk);
    end
    if (!hint_hold && record_queue.size() == 0 && generator_budget == 0 && rec_outstanding == 0 &&
        response_queue.size() == 0 && req_credit_due.size() == 0 && !flushing && !flush_request &&
        cycle - last_progress >= 64) begin
      idle_mark = cycle;
    end
  endtask

  task automatic reset_slice();
    int resets;
    resets = reset_count;
    reset_left = RESET_CYCLES;
    while (reset_count == resets || rst) begin
      @(posedge clk);
    end
  endtask

  task automatic set_latency(int low, int high, int gap_low, int gap_high, int order);
    latency_min = low;
    latency_max = high;
    gap_min = gap_low;
    gap_max = gap_high;
    beat_order = order;
  endtask

  task automatic set_credit_delays(int req_low, int req_high, int hint_low, int hint_high);
    req_delay_min = req_low;
    req_delay_max = req_high;
    hint_delay_min = hint_low;
    hint_delay_max = hint_high;
  endtask

  task automatic use_footprint(int sets, int tags);
    logic [5:0] set;
    footprint.delete();
    for (int s = 0; s < sets; s++) begin
      set = 6'(random32());
      for (int t = 0; t < tags; t++) begin
        footprint.push_back(fresh_line(set));
      end
    end
  endtask

  // compare the table with the reference after a flush
  task automatic compare_table(string label);
    entry_t got;
    entry_t want;
    longint unsigned low;
    longint unsigned high;
    int compared;
    int bounded;
    compared = 0;
    bounded = 0;
    foreach (pages[page]) begin
      got = table_model[page];
      want = pages[page].expected;
      compared++;
      if (!want[63] || !got[63]) begin
        if (got !== want) begin
          fail($sformatf("%s: page %h holds %h, expected %h", label, page, got, want));
        end
      end else begin
        total_bounds(pages[page], low, high);
        if (low != high) begin
          bounded++;
        end
        if (got[62:40] != '0 || folded_hosts(got) != folded_hosts(want) ||
            folded_total(got) < low || folded_total(got) > high) begin
          fail($sformatf("%s: page %h holds %h, expected hosts %h and total %0d within [%0d, %0d]",
                         label, page, got, folded_hosts(want), folded_total(want), low, high));
        end
      end
      if (pages[page].chain != entry_class(want)) begin
        fail($sformatf("%s: page %h ends in class %0d, but its hints leave class %0d",
                       label, page, entry_class(want), pages[page].chain));
      end
    end
    $display("cycle %0d: %s compared %0d pages (%0d folded totals within bounds)", cycle, label, compared, bounded);
  endtask

  // close a run: drain, flush, compare
  task automatic finish_run();
    generator_budget = 0;
    req_hold = 1'b0;
    hint_hold = 1'b0;
    send_gap_percent = 0;
    quiesce();
    flush_and_wait();
    wait_hints_idle();
    quiesce();
    if (resident.size() != 0) begin
      fail($sformatf("%0d lines still allocated after the closing flush", resident.size()));
    end
    compare_table("closing flush");
    if (misses_seen != fills_seen) begin
      fail($sformatf("event_miss pulsed %0d times for %0d fill reads", misses_seen, fills_seen));
    end
    if (writebacks_seen != pairs_seen) begin
      fail($sformatf("event_writeback pulsed %0d times for %0d written-back lines", writebacks_seen, pairs_seen));
    end
    if (rec_available + rec_returning != REC_CREDITS) begin
      fail($sformatf("%0d record credits held at the end", REC_CREDITS - rec_available - rec_returning));
    end
    $display("%s: %0d records, %0d hints, %0d fills, %0d writebacks, %0d flushes, %0d resets, %0d cycles",
             test_name, records_sent, hints_total, fills_seen, pairs_seen, flush_count, reset_count, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask


  task automatic test_workload();
    longint unsigned total;
    real rate;
    total = 12000;
    profile = PROFILE_WORKLOAD;
    workload_base = {27'(random32()), 6'd0};
    set_latency(200, 200, 1, 1, 0);
    set_credit_delays(2, 4, 1, 2);
    window_first = 4096;
    window_last = total;
    workload_period = 32;
    workload_window = 32;
    workload_hosts = 1;
    generator = GEN_WORKLOAD;
    generator_budget = int'(total);
    $display("workload: %0d records, one miss in 32, 200-cycle table round trip", total);
    wait_sent();
    wait_cycles(2);
    rate = real'(window_last - window_first) / real'(window_last_cycle - window_first_cycle);
    $display("workload: records %0d to %0d took %0d cycles, %0d class changes, %0d hints so far",
             window_first, window_last, window_last_cycle - window_first_cycle, class_changes, hints_total);
    $display("FIGURE slice_records_per_cycle %0.3f", rate);
    if (rate < RATE_FLOOR) begin
      fail($sformatf("workload rate %0.3f records per cycle is below %0.2f", rate, RATE_FLOOR));
    end
  endtask

  task automatic test_random();
    profile = PROFILE_MIXED;
    use_footprint(4, 4);
    clear_percent = 4;
    send_gap_percent = 15;
    duplicate_percent = 5;
    set_latency(2, 60, 0, 6, 0);
    set_credit_delays(1, 10, 1, 24);
    generator = GEN_RANDOM;
    generator_budget = 3000;
    $display("random: 3000 records over %0d lines", footprint.size());
    while (generator_budget > 0) begin
      wait_cycles(random_range(300, 900));
      case (random_range(0, 3))
        0: begin
          $display("cycle %0d: random: flush", cycle);
          flush_request = 1'b1;
        end
        1: begin
          hint_hold = 1'b1;
          wait_cycles(random_range(50, 300));
          hint_hold = 1'b0;
        end
        2: begin
          req_hold = 1'b1;
          wait_cycles(random_range(20, 200));
          req_hold = 1'b0;
        end
        default: set_latency(random_range(1, 20), random_range(20, 120), 0, random_range(0, 10), random_range(0, 2));
      endcase
    end
  endtask

  task automatic test_pending();
    logic [32:0] line;
    logic [32:0] hot;
    logic [32:0] lines [4];
    logic [35:0] page;
    entry_t fetched;

    // many hosts and clears on pending lines
    profile = PROFILE_MIXED;
    duplicate_percent = 3;
    set_credit_delays(1, 3, 1, 3);
    set_latency(150, 170, 0, 3, 0);
    $display("pending: many hosts and clears on pending lines");
    for (int round = 0; round < 5; round++) begin
      for (int i = 0; i < 4; i++) begin
        lines[i] = fresh_line(6'(random32()));
      end
      for (int k = 0; k < 96; k++) begin
        page = page_of(lines[k % 4], chance(60) ? (k / 4) % 2 : random_range(0, 7));
        send(page, 4'(k + round), (k % 13 == 12) ? OP_CLEAR : OP_READ);
      end
      quiesce();
    end

    // merges on every index and page, with delta hosts that the table entry holds
    $display("pending: merges on every index and page");
    set_latency(300, 320, 0, 3, 0);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < PENDING_LINES; i++) begin
        lines[i % 4] = fresh_line(6'(i * 8 + round));
        for (int offset = 0; offset < 8; offset++) begin
          case ((offset + i + round) % 4)
            0: preset_page(page_of(lines[i % 4], offset),
                           set_slot(set_slot(set_slot(set_slot('0, 0, 4'd1, 11'd5), 1, 4'd2, 11'd6), 2, 4'd3, 11'd7), 3, 4'd4, 11'd8));
            1: preset_page(page_of(lines[i % 4], offset), set_slot(set_slot('0, 0, 4'd6, 11'd9), 1, 4'd5, 11'd3));
            2: preset_page(page_of(lines[i % 4], offset), make_folded(16'h00F8, 40));
            default: preset_page(page_of(lines[i % 4], offset), set_slot('0, 0, 4'd3, 11'd2));
          endcase
        end
        for (int offset = 0; offset < 8; offset++) begin
          for (int k = 0; k < 4; k++) begin
            send(page_of(lines[i % 4], offset), 4'(4 - ((k + offset + round) % 4)), OP_READ);
            send(page_of(lines[i % 4], offset), 4'(4 - ((k + offset + round) % 4)), OP_WRITE);
          end
          if ((offset + i) % 3 == 0) begin
            send(page_of(lines[i % 4], offset), 4'(5 + offset % 3), OP_READ);
            send(page_of(lines[i % 4], offset), 4'(8 + offset % 2), OP_READ);
          end
        end
      end
      quiesce();
    end

    // a clear on a pending page drops the fetched entry
    $display("pending: clears on pending pages");
    set_latency(60, 60, 1, 1, 0);
    for (int round = 0; round < 6; round++) begin
      line = fresh_line(6'(random32()));
      page = page_of(line, 3);
      preset_page(page, set_slot('0, 0, 4'd1, 11'd500));
      preset_page(page_of(line, 5), set_slot(set_slot('0, 0, 4'd7, 11'd9), 1, 4'd8, 11'd4));
      send(page, 4'd3, OP_READ);
      if (round % 2 == 1) send(page_of(line, 5), 4'd3, OP_CLEAR);
      send(page, 4'd3, OP_CLEAR);
      send(page, 4'd2, OP_READ);
      if (round >= 3) begin
        for (int host = 4; host < 10; host++) send(page, 4'(host), OP_WRITE);
      end
      send(page_of(line, 5), 4'd9, OP_READ);
      wait_cycles(random_range(0, 40));
    end
    quiesce();

    // pending hits on pages that the table already shows shared or owned
    $display("pending: pending hits on shared and owned pages");
    for (int round = 0; round < 6; round++) begin
      line = fresh_line(6'(random32()));
      preset_page(page_of(line, 0), set_slot(set_slot('0, 0, 4'd1, 11'd10), 1, 4'd2, 11'd20));
      preset_page(page_of(line, 1), make_folded(16'h0F1F, 700));
      preset_page(page_of(line, 2), set_slot('0, 0, 4'd5, 11'd7));
      preset_page(page_of(line, 6), set_slot('0, 0, 4'd5, 11'd7));
      preset_page(page_of(line, 7), '0);
      send(page_of(line, 0), 4'd3, OP_READ);
      send(page_of(line, 1), 4'd3, OP_READ);
      send(page_of(line, 2), 4'd5, OP_READ);
      send(page_of(line, 6), 4'd6, OP_WRITE);
      send(page_of(line, 0), 4'd3, OP_READ);
      send(page_of(line, 7), 4'd4, OP_READ);
      send(page_of(line, 2), 4'd5, OP_READ);
    end
    quiesce();

    // hot line under fill, both beat orders
    $display("pending: hot line under fill");
    for (int round = 0; round < 16; round++) begin
      set_latency(20 + round, 20 + round, round % 3, round % 3, 1 + round % 2);
      line = fresh_line(6'(round * 5));
      send(page_of(line, 2), 4'd0, OP_READ);
      for (int k = 0; k < 40; k++) begin
        send(page_of(line, (k % 5 == 4) ? 6 : 2), 4'(k % 3), (k == 25) ? OP_CLEAR : OP_READ);
      end
      wait_sent();
    end
    quiesce();

    // merges into a macro that a hot page keeps busy
    $display("pending: merges into a busy macro");
    set_latency(8, 30, 0, 4, 0);
    hot = fresh_line(6'd17);
    send(page_of(hot, 5), 4'd1, OP_READ);
    quiesce();
    for (int round = 0; round < 12; round++) begin
      line = fresh_line(6'(round * 3 + 20));
      for (int k = 0; k < 48; k++) begin
        if (k % 2 == 0) begin
          send(page_of(hot, 5), 4'(k % 5), OP_READ);
        end else begin
          send(page_of(line, (k % 6 == 1) ? 1 : 5), 4'(k % 7), (k == 31) ? OP_CLEAR : OP_WRITE);
        end
      end
    end
    quiesce();

    // back-to-back records to one missing line
    $display("pending: back-to-back records to missing lines");
    set_latency(5, 40, 0, 3, 0);
    for (int round = 0; round < 24; round++) begin
      line = fresh_line(6'(random32()));
      send(page_of(line, 0), 4'd0, OP_READ);
      send(page_of(line, 0), 4'd1, OP_READ);
      send(page_of(line, 3), 4'd2, OP_WRITE);
      send(page_of(line, 7), 4'd3, OP_READ);
      if (round % 3 == 0) begin
        send(page_of(fresh_line(set_of(line)), 4), 4'd4, OP_READ);
        send(page_of(line, 4), 4'd5, OP_READ);
      end
      wait_cycles(random_range(0, 12));
    end
    quiesce();

    // Sweep single records across the two merge cycles of each beat. Pages 2 and 6 hold the
    // record's host in the table, in each slot in turn, but not in the delta, and pages 1 and 5
    // are cleared.
    $display("pending: single records across the merge cycles");
    for (int step = 0; step < 96; step++) begin
      set_latency(12, 12, 1, 1, 1 + (step / 4) % 2);
      line = fresh_line(6'(step));
      fetched = '0;
      for (int slot = 0; slot < step % 4; slot++) begin
        fetched = set_slot(fetched, slot, 4'(9 + slot), 11'(4 - slot));
      end
      fetched = set_slot(fetched, step % 4, 4'd5, 11'd3);
      preset_page(page_of(line, 1), set_slot('0, 0, 4'd6, 11'd7));
      preset_page(page_of(line, 2), fetched);
      preset_page(page_of(line, 3), '0);
      preset_page(page_of(line, 5), set_slot(set_slot('0, 0, 4'd6, 11'd7), 1, 4'd9, 11'd2));
      preset_page(page_of(line, 6), fetched);
      preset_page(page_of(line, 7), '0);
      send(page_of(line, 0), 4'd1, OP_READ);
      wait_sent();
      wait_cycles(6 + step / 4);
      send(page_of(line, 2), 4'd5, OP_READ);
      send(page_of(line, 1), 4'd0, OP_CLEAR);
      send(page_of(line, 6), 4'd5, OP_WRITE);
      send(page_of(line, 5), 4'd0, OP_CLEAR);
      send(page_of(line, 3), 4'd2, OP_READ);
      send(page_of(line, 7), 4'd2, OP_READ);
      quiesce();
    end

    completion_after_hot_macro();
  endtask

  // A hot page writes entry macro 5 in every cycle, so after a completion the write buffer of that
  // macro drains only in a cycle in which a pending hit on another line passes S5, because that record
  // writes its delta alone. The pending hit is swept across the completion of a first line, whose merge
  // hint leaves four cycles after the completion at the earliest. A pending hit that passes S5 no sooner
  // than three cycles before that hint therefore lets the buffer drain, and a second line must then
  // complete and send its merge hint while the hot page still runs.
  task automatic completion_after_hot_macro();
    logic [32:0] hot;
    logic [32:0] pending;
    logic [32:0] first;
    logic [32:0] second;
    logic [35:0] pending_page;
    longint unsigned start;
    longint unsigned pending_pass;
    longint unsigned hot_last_pass;
    int after;
    $display("pending: completions while a hot page keeps one macro busy");
    set_latency(4, 4, 0, 0, 1);
    hot = fresh_line(6'd63);
    preset_page(page_of(hot, 5), set_slot(set_slot('0, 0, 4'd1, 11'd5), 1, 4'd2, 11'd5));
    send(page_of(hot, 5), 4'd1, OP_READ);
    quiesce();
    after = 0;
    for (int position = 12; position < 28; position++) begin
      pending = fresh_line(6'(position));
      first = fresh_line(6'(position + 16));
      second = fresh_line(6'(position + 32));
      pending_page = page_of(pending, 5);
      for (int offset = 0; offset < 8; offset++) begin
        preset_page(page_of(first, offset), '0);
        preset_page(page_of(second, offset), '0);
      end

      // three misses, with the fills of the first and second lines 30 cycles apart
      set_latency(300, 300, 1, 1, 1);
      send(page_of(pending, 0), 4'd3, OP_READ);
      while (!resident.exists(pending)) @(posedge clk);
      set_latency(60, 60, 1, 1, 1);
      send(page_of(first, 0), 4'd3, OP_READ);
      while (!resident.exists(first)) @(posedge clk);
      start = cycle;
      set_latency(90, 90, 1, 1, 1);
      send(page_of(second, 0), 4'd4, OP_READ);
      while (!resident.exists(second)) @(posedge clk);

      // the hot page, with the pending hit among its records
      while (cycle < start + 40) @(posedge clk);
      for (int k = 0; k < 120; k++) begin
        if (k == position) begin
          send(pending_page, 4'd3, OP_READ);
        end
        send(page_of(hot, 5), 4'(1 + k % 2), OP_READ);
      end
      wait_sent();
      pending_pass = pages[pending_page].last_sent + HINT_LATENCY_CYCLES;
      hot_last_pass = pages[page_of(hot, 5)].last_sent + HINT_LATENCY_CYCLES;
      quiesce();
      if (!hint_cycle.exists(page_of(first, 0)) || !hint_cycle.exists(page_of(second, 0))) begin
        fail($sformatf("hot macro round %0d: no merge hint for page 0 of the first or the second line", position));
        continue;
      end
      $display("cycle %0d: pending: hot macro round %0d, pending hit in S5 at %0d, merge hints at %0d and %0d, hot page until %0d",
               cycle, position, pending_pass, hint_cycle[page_of(first, 0)], hint_cycle[page_of(second, 0)],
               hot_last_pass);
      if (pending_pass + 3 >= hint_cycle[page_of(first, 0)]) begin
        after++;
        if (hint_cycle[page_of(second, 0)] >= hot_last_pass) begin
          fail($sformatf("hot macro round %0d: the pending hit passed S5 at cycle %0d, after line %h completed, but line %h sent its merge hint only at cycle %0d, after the hot page's last record at %0d",
                         position, pending_pass, first, second, hint_cycle[page_of(second, 0)], hot_last_pass));
        end
      end
    end
    $display("pending: %0d of 16 hot macro rounds passed the pending hit after the completion", after);
    if (after == 0 || after == 16) begin
      fail("hot macro rounds: the sweep of the pending hit did not straddle the completion");
    end
  endtask

  task automatic test_c1();
    logic [32:0] line;
    profile = PROFILE_MIXED;
    set_credit_delays(1, 2, 1, 2);
    $display("c1: pending hits around line completion, fill return swept");
    for (int density = 0; density < 2; density++) begin
      send_gap_percent = density * 40;
      for (int delay = 0; delay < 24; delay++) begin
        for (int order = 1; order <= 2; order++) begin
          set_latency(8 + delay, 8 + delay, delay % 3, delay % 3, order);
          line = fresh_line(6'(delay * 2 + order + density * 7));
          send(page_of(line, 2), 4'd1, OP_READ);
          for (int k = 0; k < 44; k++) begin
            send(page_of(line, (k % 7 == 6) ? 6 : 2), 4'(1 + k % 3), OP_READ);
          end
          wait_sent();
          wait_cycles(8);
        end
      end
    end
    send_gap_percent = 0;

    // completions under pending hits while misses wait for a free index
    $display("c1: completions with every pending line busy");
    profile = PROFILE_MIXED;
    workload_base = {27'(random32()), 6'd0};
    workload_period = 3;
    workload_window = 8;
    workload_hosts = 3;
    set_latency(30, 70, 0, 4, 0);
    generator = GEN_WORKLOAD;
    generator_budget = 1500;
    wait_sent();
    workload_clears = 150;
    generator_budget = 1500;
    wait_sent();
    workload_clears = 2;
    generator = GEN_NONE;
  endtask

  task automatic test_c2();
    logic [32:0] ways [64][4];
    logic [32:0] first;
    logic [32:0] other;
    logic [32:0] third;
    logic [5:0] set;
    profile = PROFILE_MIXED;
    set_credit_delays(1, 2, 1, 2);
    // least recently used victims in every set
    $display("c2: victims in every set");
    set_credit_delays(1, 2, 1, 2);
    flush_and_wait();
    for (int round = 0; round < 3; round++) begin
      case (round)
        0: set_latency(4, 8, 0, 2, 0);
        1: set_latency(1, 3, 0, 1, 0);
        default: set_latency(10, 40, 0, 6, 0);
      endcase
      for (int s = 0; s < 64; s++) begin
        for (int i = 0; i < 4; i++) begin
          ways[s][i] = fresh_line(6'(s));
        end
      end
      for (int s = 0; s < 64; s++) begin
        invalid_way_expected[ways[s][0]] = 1'b1;
        invalid_way_expected[ways[s][1]] = 1'b1;
        send(page_of(ways[s][0], (s + round) % 8), 4'(1 + round), OP_READ);
        send(page_of(ways[s][1], (s + round + 1) % 8), 4'(2 + round), OP_READ);
      end
      quiesce();
      wait_hints_idle();
      for (int s = 0; s < 64; s++) begin
        send(page_of(ways[s][0], (s + 2) % 8), 4'd1, OP_WRITE);
        victim_expected[ways[s][2]] = ways[s][1];
        send(page_of(ways[s][2], (s + 3) % 8), 4'd3, OP_READ);
      end
      quiesce();
      wait_hints_idle();
      for (int s = 0; s < 64; s++) begin
        send(page_of(ways[s][2], (s + 4) % 8), 4'd3, OP_WRITE);
        victim_expected[ways[s][3]] = ways[s][0];
        send(page_of(ways[s][3], (s + 5) % 8), 4'd4, OP_READ);
      end
      quiesce();
      wait_hints_idle();
      flush_and_wait();
    end
    if (victim_expected.size() != 0 || invalid_way_expected.size() != 0) begin
      fail($sformatf("%0d expected victims never seen", victim_expected.size() + invalid_way_expected.size()));
    end

    $display("c2: completed line made LRU and evicted around its completion");
    for (int round = 0; round < 48; round++) begin
      set = 6'(round + 3);
      first = fresh_line(set);
      other = fresh_line(set);
      third = fresh_line(set);

      // make the other way valid
      set_latency(4, 4, 0, 0, 0);
      send(page_of(other, 1), 4'd2, OP_READ);
      quiesce();

      // pending hits on the first line up to around its completion
      set_latency(20, 20, round % 2, round % 2, 1 + round % 2);
      send(page_of(first, 0), 4'd1, OP_READ);
      for (int k = 0; k < (round % 24); k++) begin
        send(page_of(first, k % 8), 4'd1, OP_READ);
      end
      wait_sent();

      // flush, or an evicting miss, while the first line completes
      if (round >= 24) begin
        wait_cycles(round % 8);
        flush_request = 1'b1;
      end
      send(page_of(other, 1), 4'd3, OP_READ);
      send(page_of(third, 2), 4'd4, OP_READ);
      send(page_of(first, 0), 4'd5, OP_READ);
      send(page_of(first, 4), 4'd5, OP_READ);
      send(page_of(other, 1), 4'd6, OP_READ);
      send(page_of(first, 0), 4'd6, OP_WRITE);
      quiesce();
    end
  endtask

  task automatic test_hints();
    logic [32:0] line;
    logic [32:0] resident_line;
    logic [35:0] page;

    // hint credits withheld while fills return
    profile = PROFILE_COLD;
    set_credit_delays(1, 3, 1, 3);
    set_latency(30, 60, 0, 4, 0);
    $display("hints: credits withheld during fills");
    use_footprint(12, 1);
    hint_hold = 1'b1;
    for (int k = 0; k < 240; k++) begin
      send(page_of(footprint[k % 12], random_range(0, 7)), 4'(random_range(0, 2)), (k % 29 == 28) ? OP_CLEAR : OP_READ);
    end
    wait_cycles(1500);
    $display("cycle %0d: hints: %0d hints during the hold, %0d records still queued", cycle, hints_seen, record_queue.size());
    hint_hold = 1'b0;
    quiesce();
    wait_hints_idle();

    // merge hints held while later records change the class again
    $display("hints: merge hints overtaken by later class changes");
    for (int round = 0; round < 8; round++) begin
      set_latency(12, 12, 0, 0, 0);
      resident_line = fresh_line(6'(round * 7));
      for (int offset = 0; offset < 8; offset++) begin
        preset_page(page_of(resident_line, offset), '0);
      end
      send(page_of(resident_line, 0), 4'd1, OP_READ);
      quiesce();
      wait_hints_idle();

      hint_hold = 1'b1;
      for (int offset = 1; offset < 8; offset++) begin
        send(page_of(resident_line, offset), 4'd1, OP_READ);
      end
      line = fresh_line(6'(round * 7 + 1));
      preset_page(page_of(line, 0), '0);
      preset_page(page_of(line, 1), '0);
      preset_page(page_of(line, 2), set_slot(set_slot('0, 0, 4'd1, 11'd5), 1, 4'd2, 11'd6));
      preset_page(page_of(line, 3), set_slot('0, 0, 4'd9, 11'd3));
      send(page_of(line, 0), 4'd2, OP_READ);
      send(page_of(line, 1), 4'd2, OP_READ);
      send(page_of(line, 2), 4'd2, OP_CLEAR);
      send(page_of(line, 3), 4'd9, OP_READ);
      wait_cycles(40 + round * 3);
      send(page_of(line, 0), 4'd3, OP_READ);
      send(page_of(line, 1), 4'd3, OP_READ);
      send(page_of(line, 2), 4'd3, OP_READ);
      send(page_of(line, 3), 4'd10, OP_READ);
      send(page_of(line, 0), 4'd3, OP_CLEAR);
      send(page_of(line, 2), 4'd4, OP_READ);
      send(page_of(line, 3), 4'd3, OP_CLEAR);
      if (round % 2 == 1) begin
        send(page_of(line, 0), 4'd6, OP_READ);
        send(page_of(line, 3), 4'd9, OP_READ);
      end
      wait_cycles(100);
      hint_hold = 1'b0;
      quiesce();
      wait_hints_idle();
    end

    // A run of hits on page 0 keeps the completion engine from visiting it, so pages 1 to 7 still
    // owe their merge hints when a new host hits them after the completion. Fills that return late
    // hold the lower pending indices, so the line under test takes each index in turn.
    $display("hints: hits on completed pages that still owe their merge hints");
    for (int index = 0; index < PENDING_LINES; index++) begin
      set_latency(300, 300, 1, 1, 0);
      for (int k = 0; k < index; k++) begin
        send(page_of(fresh_line(6'(8 * k + index)), 0), 4'd4, OP_READ);
      end
      wait_sent();
      wait_cycles(40);
      set_latency(20, 20, 1, 1, 1 + index % 2);
      line = fresh_line(6'(8 * index + 7));
      for (int offset = 0; offset < 8; offset++) begin
        preset_page(page_of(line, offset), '0);
      end
      send(page_of(line, 0), 4'd1, OP_READ);
      for (int offset = 1; offset < 8; offset++) begin
        send(page_of(line, offset), 4'd3, OP_READ);
      end
      for (int k = 0; k < 80; k++) begin
        if (k >= 40 && (k - 40) % 3 == 0 && (k - 40) / 3 < 7) begin
          send(page_of(line, 1 + (k - 40) / 3), 4'd2, OP_READ);
        end else begin
          send(page_of(line, 0), 4'd1, OP_READ);
        end
      end
      quiesce();
      wait_hints_idle();
    end

    // merge hints leaving one at a time, each page changing again once its own has left
    $display("hints: merge hints released one at a time");
    set_latency(12, 12, 0, 0, 0);
    for (int round = 0; round < 4; round++) begin
      resident_line = fresh_line(6'(round * 9 + 5));
      line = fresh_line(6'(round * 9 + 6));
      for (int offset = 0; offset < 8; offset++) begin
        preset_page(page_of(resident_line, offset), '0);
        preset_page(page_of(line, offset), '0);
      end
      send(page_of(resident_line, 0), 4'd1, OP_READ);
      quiesce();
      wait_hints_idle();
      hint_hold = 1'b1;
      for (int offset = 1; offset < 1 + HINT_CREDITS; offset++) begin
        send(page_of(resident_line, offset), 4'd1, OP_READ);
      end
      for (int offset = 0; offset < 8; offset++) begin
        send(page_of(line, offset), 4'(2 + round), OP_READ);
      end
      wait_cycles(60);
      for (int step = 0; step < 8 + HINT_CREDITS; step++) begin
        int seen;
        seen = hints_total;
        hint_release = 1;
        for (int tries = 0; tries < 200 && hints_total == seen; tries++) begin
          @(posedge clk);
        end
        if (last_hint_page[35:3] == line) begin
          send(last_hint_page, 4'(9 + step % 4), OP_READ);
          if (step % 3 == 0) send(last_hint_page, 4'd0, OP_CLEAR);
        end
        wait_cycles(4);
      end
      hint_hold = 1'b0;
      hint_release = 0;
      quiesce();
      wait_hints_idle();
    end

    // latency of a hit hint through S0 to S5 in an idle slice
    set_latency(6, 6, 0, 0, 0);
    resident_line = fresh_line(6'd60);
    for (int offset = 0; offset < 8; offset++) begin
      preset_page(page_of(resident_line, offset), '0);
    end
    send(page_of(resident_line, 0), 4'd1, OP_READ);
    quiesce();
    wait_hints_idle();
    probe_page = page_of(resident_line, 5);
    probe_armed = 1'b1;
    send(probe_page, 4'd2, OP_READ);
    quiesce();
    wait_hints_idle();
    $display("hints: hit hint left %0d cycles after its record was offered", probe_latency);
    if (probe_waiting || probe_latency > HINT_LATENCY_CYCLES) begin
      fail($sformatf("hit hint took %0d cycles from record to hint, more than the %0d of stages S0 to S5",
                     probe_latency, HINT_LATENCY_CYCLES));
    end

    // a hint port that drains slowly
    $display("hints: slow hint credits");
    profile = PROFILE_COLD;
    set_credit_delays(1, 3, 10, 40);
    set_latency(5, 50, 0, 5, 0);
    use_footprint(6, 3);
    clear_percent = 15;
    generator = GEN_RANDOM;
    generator_budget = 1500;
    wait_sent();
  endtask

  task automatic test_saturate();
    logic [32:0] line;
    logic [35:0] page;
    entry_t entry;
    logic [3:0] top_host;
    profile = PROFILE_SATURATE;
    set_credit_delays(1, 3, 1, 3);
    $display("saturate: counts at 2047 and folds while pending");
    for (int round = 0; round < 10; round++) begin
      set_latency(90, 120, 0, 3, 0);
      line = fresh_line(6'(round * 5 + 1));
      touch_line(line);
      page = page_of(line, round % 4);
      entry = table_model[page];
      top_host = entry[63] ? 4'd3 : slot_host(entry, 0);

      // pending: saturate a slot, fold, and keep counting the first host
      for (int k = 0; k < 60; k++) send(page, top_host, OP_READ);
      send(page, top_host + 4'd7, OP_READ);
      send(page, top_host + 4'd5, OP_WRITE);
      for (int k = 0; k < 60; k++) send(page, top_host, OP_WRITE);
      send(page_of(line, 7), top_host + 4'd1, OP_READ);
      wait_sent();
      wait_cycles(150);

      // absolute entry: the same again on another page
      page = page_of(line, 4 + round % 3);
      entry = table_model[page];
      top_host = entry[63] ? 4'd3 : slot_host(entry, 0);
      for (int k = 0; k < 60; k++) send(page, top_host, OP_READ);
      send(page, top_host + 4'd9, OP_READ);
      for (int k = 0; k < 20; k++) send(page, top_host, OP_READ);
      quiesce();
    end

    // one host past 2047 after a clear, both while pending and valid
    $display("saturate: one host beyond the count limit");
    set_latency(400, 400, 1, 1, 0);
    line = fresh_line(6'd40);
    send(page_of(line, 1), 4'd6, OP_CLEAR);
    for (int k = 0; k < 2100; k++) send(page_of(line, 1), 4'd6, OP_READ);
    for (int k = 0; k < 4; k++) send(page_of(line, 1), 4'(7 + k), OP_READ);
    for (int k = 0; k < 30; k++) send(page_of(line, 1), 4'd6, OP_READ);
    quiesce();

    // random traffic on nearly saturated entries
    $display("saturate: random traffic");
    set_latency(10, 90, 0, 5, 0);
    use_footprint(3, 3);
    clear_percent = 1;
    generator = GEN_RANDOM;
    generator_budget = 1500;
    wait_sent();
  endtask

  task automatic test_flush();
    logic [32:0] near [4];
    profile = PROFILE_MIXED;
    set_latency(10, 120, 0, 6, 0);
    set_credit_delays(1, 6, 1, 6);
    use_footprint(16, 3);
    clear_percent = 3;
    send_gap_percent = 10;
    duplicate_percent = 3;
    generator = GEN_RANDOM;
    generator_budget = 1000;
    $display("flush: flushes against records and fills in flight");
    while (generator_budget > 0) begin
      wait_cycles(random_range(100, 400));
      case (random_range(0, 3))
        0: begin
          req_hold = 1'b1;
          flush_request = 1'b1;
          wait_cycles(random_range(20, 80));
          req_hold = 1'b0;
        end
        1: begin
          hint_hold = 1'b1;
          flush_request = 1'b1;
          wait_cycles(random_range(20, 120));
          hint_hold = 1'b0;
        end
        default: flush_request = 1'b1;
      endcase
      flush_and_wait();
      $display("cycle %0d: flush %0d done", cycle, flush_count);
    end

    // flushes against hits still in the pipeline, with no fill pending
    $display("flush: flushes against hits in flight");
    generator = GEN_NONE;
    send_gap_percent = 0;
    duplicate_percent = 0;
    quiesce();
    set_latency(4, 8, 0, 2, 0);
    for (int i = 0; i < 4; i++) begin
      near[i] = fresh_line(6'(i / 2));
    end
    for (int round = 0; round < 24; round++) begin
      for (int i = 0; i < 4; i++) begin
        send(page_of(near[i], i), 4'(i), OP_READ);
      end
      quiesce();
      for (int k = 0; k < 16; k++) begin
        send(page_of(near[(k + round) % 4], (k + round) % 8), 4'(k % 5), (k % 11 == 10) ? OP_CLEAR : OP_WRITE);
      end
      wait_cycles(round % 12);
      flush_and_wait();
      quiesce();
    end
    flush_and_wait();
    wait_hints_idle();
    compare_table("flush against hits");
    generator = GEN_RANDOM;
    send_gap_percent = 10;
    duplicate_percent = 3;

    // two flushes in a quiet slice, with an exact comparison after each
    quiesce();
    flush_and_wait();
    wait_hints_idle();
    compare_table("quiet flush");
    flush_and_wait();
    compare_table("empty flush");

    // flush pulses with fills outstanding
    generator_budget = 400;
    set_latency(60, 200, 0, 6, 0);
    while (generator_budget > 0) begin
      wait_cycles(random_range(30, 150));
      flush_and_wait();
    end
  endtask

  task automatic test_reset();
    logic [32:0] ways [64][2];
    profile = PROFILE_MIXED;
    set_latency(5, 80, 0, 6, 0);
    set_credit_delays(1, 8, 1, 8);
    use_footprint(8, 3);
    for (int t = 0; t < 3; t++) begin
      footprint.push_back(fresh_line(6'd0));
      footprint.push_back(fresh_line(6'd63));
    end
    clear_percent = 3;
    duplicate_percent = 3;
    stale_after_reset = 1'b1;
    generator = GEN_RANDOM;
    generator_budget = 100000;
    $display("reset: resets of %0d cycles in mid-traffic", RESET_CYCLES);
    for (int round = 0; round < 10; round++) begin
      wait_cycles(random_range(300, 700));
      case (round % 5)
        0: begin
          $display("cycle %0d: reset: armed for the next write beat", cycle);
          reset_on_write_beat = 1'b1;
          while (reset_on_write_beat) @(posedge clk);
          while (rst) @(posedge clk);
        end
        1: begin
          while (fills_outstanding() < 2) @(posedge clk);
          reset_slice();
        end
        2: begin
          flush_request = 1'b1;
          wait_cycles(random_range(2, 30));
          reset_slice();
        end
        3: begin
          hint_hold = 1'b1;
          wait_cycles(random_range(20, 100));
          reset_slice();
          hint_hold = 1'b0;
        end
        default: reset_slice();
      endcase
    end
    wait_cycles(800);
    generator_budget = 0;

    // every set resident at the reset, then the same lines again
    $display("reset: lines in every way of every set across a reset");
    quiesce();
    set_latency(4, 10, 0, 2, 0);
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < 2; w++) begin
        ways[s][w] = fresh_line(6'(s));
        send(page_of(ways[s][w], (s + w) % 8), 4'(s % 16), OP_WRITE);
      end
    end
    quiesce();
    reset_slice();
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < 2; w++) begin
        invalid_way_expected[ways[s][w]] = 1'b1;
        send(page_of(ways[s][w], (s + w + 1) % 8), 4'((s + 1) % 16), OP_READ);
      end
    end
    quiesce();
    if (invalid_way_expected.size() != 0) begin
      fail($sformatf("%0d lines touched after the reset were not fetched again", invalid_way_expected.size()));
    end
  endtask

  task automatic test_stalls();
    logic [32:0] line;
    logic [32:0] lines [3];
    logic [5:0] set;
    profile = PROFILE_MIXED;
    set_credit_delays(1, 3, 1, 3);

    // every pending line taken
    $display("stalls: pending lines exhausted");
    set_latency(300, 320, 0, 3, 0);
    max_outstanding = 0;
    for (int k = 0; k < 20; k++) begin
      line = fresh_line(6'(k * 3));
      send(page_of(line, k % 8), 4'(k), OP_READ);
      send(page_of(line, 0), 4'(k + 1), OP_READ);
    end
    quiesce();
    if (max_outstanding != PENDING_LINES) begin
      fail($sformatf("at most %0d fills were outstanding with 20 misses waiting, not %0d",
                     max_outstanding, PENDING_LINES));
    end

    // both ways of a set reserved
    $display("stalls: both ways of a set reserved");
    set_latency(150, 150, 1, 1, 0);
    for (int round = 0; round < 4; round++) begin
      set = 6'(round * 9 + 2);
      for (int i = 0; i < 3; i++) begin
        lines[i] = fresh_line(set);
      end
      for (int i = 0; i < 3; i++) begin
        send(page_of(lines[i], 1), 4'(i), OP_READ);
      end
      send(page_of(lines[0], 2), 4'd5, OP_READ);
      send(page_of(lines[2], 2), 4'd5, OP_READ);
      send(page_of(fresh_line(set + 6'd1), 0), 4'd5, OP_READ);
    end
    quiesce();

    // request queue full
    $display("stalls: request queue full");
    set_latency(4, 10, 0, 2, 0);
    use_footprint(6, 4);
    for (int k = 0; k < 12; k++) begin
      send(page_of(footprint[k], 0), 4'd1, OP_READ);
    end
    quiesce();
    req_hold = 1'b1;
    for (int k = 0; k < 24; k++) begin
      send(page_of(footprint[(k + 12) % 24], k % 8), 4'(k), OP_WRITE);
    end
    wait_cycles(800);
    if (req_credit_due.size() != REQ_CREDITS) begin
      fail($sformatf("%0d request beats held during the stall, expected all %0d credits used",
                     req_credit_due.size(), REQ_CREDITS));
    end
    req_hold = 1'b0;
    quiesce();

    // hint queue full
    $display("stalls: hint queue full");
    profile = PROFILE_COLD;
    set_latency(4, 10, 0, 2, 0);
    use_footprint(4, 2);
    hint_hold = 1'b1;
    for (int k = 0; k < 64; k++) begin
      send(page_of(footprint[k % 8], k % 8), 4'(k / 8), OP_READ);
    end
    wait_cycles(600);
    if (hint_credit_due.size() != HINT_CREDITS) begin
      fail($sformatf("%0d hints held during the stall, expected all %0d credits used",
                     hint_credit_due.size(), HINT_CREDITS));
    end
    hint_hold = 1'b0;
  endtask

  task automatic test_r18();
    logic [32:0] victim;
    logic [32:0] other;
    logic [32:0] line;
    logic [32:0] ahead [$];
    logic [5:0] set;
    int gap;
    bit held;
    profile = PROFILE_MIXED;
    set_credit_delays(1, 3, 1, 3);
    $display("r18: a miss evicts a dirty line and the next record fetches that line again");
    for (int round = 0; round < 24; round++) begin
      gap = round % 8;
      held = (round >= 8);
      set = 6'(round * 5 + 3);
      victim = fresh_line(set);
      other = fresh_line(set);
      line = fresh_line(set);
      for (int offset = 0; offset < 8; offset++) begin
        preset_page(page_of(victim, offset), set_slot('0, 0, 4'(8 + offset), 11'(20 + round)));
        preset_page(page_of(other, offset), '0);
        preset_page(page_of(line, offset), '0);
      end

      // fill both ways, the victim first, so it is the least recently used
      set_latency(6, 10, 0, 2, 0);
      invalid_way_expected[victim] = 1'b1;
      invalid_way_expected[other] = 1'b1;
      send(page_of(victim, round % 8), 4'd1, OP_WRITE);
      quiesce();
      send(page_of(other, 0), 4'd2, OP_READ);
      quiesce();
      send(page_of(other, 1), 4'd2, OP_READ);
      quiesce();
      wait_port_empty();

      // miss on a third line, then a record for the evicted line
      set_latency(30 + 7 * (round % 4), 40 + 7 * (round % 4), 0, 2, 1 + round % 2);
      port_log.delete();
      port_logging = 1'b1;
      req_hold = held;

      // From round 16 two fill reads of other sets take both request credits
      // first, so both misses wait in the slice before either request leaves.
      ahead.delete();
      if (round >= 16) begin
        for (int k = 0; k < REQ_CREDITS; k++) begin
          ahead.push_back(fresh_line(6'(5 * (round - 16))));
          send(page_of(ahead[k], 0), 4'd6, OP_READ);
        end
        while (port_waiting.size() < REQ_CREDITS) begin
          @(posedge clk);
        end
      end
      victim_expected[line] = victim;
      victim_expected[victim] = other;
      send(page_of(line, 2), 4'd3, OP_READ);
      if (gap > 0) begin
        wait_sent();
        wait_cycles(gap);
      end
      send(page_of(victim, (round + 3) % 8), 4'd4, OP_WRITE);
      send(page_of(victim, round % 8), 4'd5, OP_READ);
      if (held) begin
        wait_cycles(40);
        req_hold = 1'b0;
      end
      quiesce();
      wait_port_empty();
      port_logging = 1'b0;
      check_refetch_order(round, gap, held, ahead, victim, other, line);
    end
    if (victim_expected.size() != 0 || invalid_way_expected.size() != 0) begin
      fail($sformatf("%0d expected victims never seen", victim_expected.size() + invalid_way_expected.size()));
    end

    // the refetched entries must hold the counts of both sides of the eviction
    flush_and_wait();
    wait_hints_idle();
    compare_table("r18");
  endtask

  // judge the table port order of one evict-and-refetch round
  function automatic void check_refetch_order(int round, int gap, bit held, logic [32:0] ahead [$], logic [32:0] victim,
                                              logic [32:0] other, logic [32:0] line);
    int victim_write [2];
    int other_write [2];
    int victim_fill;
    int line_fill;
    int skipped;
    string order;
    string listed;
    string port_state;
    port_beat_t item;
    victim_write = '{-1, -1};
    other_write = '{-1, -1};
    victim_fill = -1;
    line_fill = -1;
    skipped = 0;
    order = "";

    // drop the fill reads sent ahead, which leave first
    foreach (port_log[k]) begin
      item = port_log[k];
      if (skipped < ahead.size() && !item.write && item.line == ahead[skipped]) begin
        skipped++;
        order = {order, " fillA"};
        continue;
      end
      if (item.write && item.line == victim && victim_write[item.beat] < 0) begin
        victim_write[item.beat] = k;
        order = {order, $sformatf(" V%0d/%0d", item.beat, item.index)};
      end else if (item.write && item.line == other && other_write[item.beat] < 0) begin
        other_write[item.beat] = k;
        order = {order, $sformatf(" W%0d/%0d", item.beat, item.index)};
      end else if (!item.write && item.line == victim && victim_fill < 0) begin
        victim_fill = k;
        order = {order, $sformatf(" fillV/%0d", item.index)};
      end else if (!item.write && item.line == line && line_fill < 0) begin
        line_fill = k;
        order = {order, $sformatf(" fillB/%0d", item.index)};
      end else begin
        fail($sformatf("r18 round %0d: unexpected request at the table port (write %0d, line %h, index %0d, beat %0d)",
                       round, item.write, item.line, item.index, item.beat));
      end
    end
    if (skipped != ahead.size()) begin
      fail($sformatf("r18 round %0d: %0d of the %0d fill reads sent ahead left the port first", round, skipped, ahead.size()));
    end
    if (held) begin
      port_state = "held";
    end else begin
      port_state = "ready";
    end
    listed = (order.len() > 0) ? order.substr(1, order.len() - 1) : "nothing";
    $display("r18 round %0d: gap %0d, port %s, order %s", round, gap, port_state, listed);
    if (victim_write[0] < 0 || victim_write[1] < 0 || other_write[0] < 0 || other_write[1] < 0 ||
        victim_fill < 0 || line_fill < 0) begin
      fail($sformatf("r18 round %0d: the port saw %s, not two writebacks and two fill reads", round, listed));
      return;
    end

    // rules of the interface
    if (victim_write[0] > victim_write[1] || other_write[0] > other_write[1]) begin
      fail($sformatf("r18 round %0d: a writeback left as beat 1 before beat 0 (%s)", round, listed));
    end
    if (victim_write[1] > line_fill) begin
      fail($sformatf("r18 round %0d: the fill read of the evicting miss left ahead of the victim's writeback (%s)",
                     round, listed));
    end
    if (port_log[victim_write[0]].index != port_log[line_fill].index ||
        port_log[victim_write[1]].index != port_log[line_fill].index) begin
      fail($sformatf("r18 round %0d: the victim's writeback carries indices %0d and %0d, not %0d of the miss that evicted it",
                     round, port_log[victim_write[0]].index, port_log[victim_write[1]].index, port_log[line_fill].index));
    end
    if (victim_write[1] > victim_fill) begin
      fail($sformatf("r18 round %0d: the refetch of line %h left ahead of its writeback (%s)", round, victim, listed));
    end
    if (other_write[1] > victim_fill) begin
      fail($sformatf("r18 round %0d: the refetch left ahead of the writeback of the line it evicted (%s)", round, listed));
    end
    if (port_log[other_write[0]].index != port_log[victim_fill].index ||
        port_log[other_write[1]].index != port_log[victim_fill].index) begin
      fail($sformatf("r18 round %0d: the second writeback carries indices %0d and %0d, not %0d of the refetch",
                     round, port_log[other_write[0]].index, port_log[other_write[1]].index, port_log[victim_fill].index));
    end

    // queue order of the specification: the misses in turn, each writeback just ahead of its fill read
    if (victim_write[0] != skipped || victim_write[1] != skipped + 1 || line_fill != skipped + 2 ||
        other_write[0] != skipped + 3 || other_write[1] != skipped + 4 || victim_fill != skipped + 5) begin
      fail($sformatf("r18 round %0d: requests left as %s, not in the order of their misses", round, listed));
    end
  endfunction

  task automatic test_flush_done();
    profile = PROFILE_MIXED;
    set_credit_delays(1, 3, 1, 3);
    set_latency(6, 12, 0, 2, 0);
    flush_case("empty flush, port held", 0, 0, 0, 0, 1'b0, 1'b0);
    flush_case("one line in the last set, both beats held at the port", 1, 63, 2, 0, 1'b0, 1'b0);
    flush_case("sixteen lines, last two beats held, a record offered during the flush", 16, 48, 2, 0, 1'b0, 1'b1);
    flush_case("sixteen more lines, last beat held", 16, 56, 1, 0, 1'b0, 1'b0);
    flush_case("sixteen lines, port ready", 16, 32, -1, 1, 1'b0, 1'b0);
    set_latency(250, 300, 0, 4, 0);
    flush_case("fills outstanding at flush_start, last two beats held", 6, 16, 2, 0, 1'b1, 1'b0);
    set_latency(6, 12, 0, 2, 0);
    flush_case("every line, last two beats held", 128, 0, 2, 1, 1'b0, 1'b0);
  endtask

  // One flush with the table port held after all but the last beats of the
  // flush (waiting below 0 leaves the port ready).
  task automatic flush_case(string label, int count, int set_base, int waiting, bit refetch, bit fills_in_flight,
                            bit record_in_flush);
    logic [32:0] flushed [$];
    bit is_flushed [logic [32:0]];
    int first_write [logic [32:0]];
    int second_write [logic [32:0]];
    logic [32:0] late_line;
    port_beat_t item;
    int beats;
    int flushes;
    int last_write;
    int late_fill;
    int left_after;
    longint unsigned last_beat_cycle;
    longint unsigned start;
    longint unsigned since;
    bit held;
    $display("cycle %0d: flush_done: %s", cycle, label);

    // make the lines resident
    for (int k = 0; k < count; k++) begin
      send(page_of(fresh_line(6'(set_base + k / 2)), k % 8), 4'(k % 16), OP_WRITE);
    end
    if (fills_in_flight) begin
      wait_sent();
      while (rec_outstanding > 0 || fills_outstanding() < count) begin
        @(posedge clk);
      end
    end else begin
      quiesce();
    end
    wait_port_empty();

    // start the flush with the port held once all but the last beats have left
    foreach (resident[line]) begin
      flushed.push_back(line);
      is_flushed[line] = 1'b1;
    end
    beats = 2 * flushed.size();
    held = (waiting >= 0);
    port_log.delete();
    port_logging = 1'b1;
    req_hold = held;
    req_release = (held && beats > waiting) ? beats - waiting : 0;
    flushes = flush_count;
    start = cycle;
    flush_request = 1'b1;
    if (record_in_flush) begin
      while (!flushing) begin
        @(posedge clk);
      end
      late_line = fresh_line(6'd40);
      send(page_of(late_line, 1), 4'd7, OP_READ);
    end

    // flush_done must not wait for the held port
    while (flush_count == flushes) begin
      @(posedge clk);
      since = (last_request_cycle > start) ? last_request_cycle : start;
      if (held && req_release == 0 && cycle - since > FLUSH_DONE_WAIT) begin
        fail($sformatf("%s: no flush_done %0d cycles after the last beat left the slice, with %0d beats at the table port",
                       label, FLUSH_DONE_WAIT, port_waiting.size()));
        held = 1'b0;
        req_hold = 1'b0;
      end
    end
    $display("cycle %0d: flush_done after %0d of %0d write beats, beats waiting at the table port: %0d",
             cycle, flush_beats, beats, flush_done_waiting);
    if (flush_beats != beats) begin
      fail($sformatf("%s: flush_done after %0d write beats, but the %0d resident lines need %0d",
                     label, flush_beats, flushed.size(), beats));
    end
    if (held && waiting > 0 && flush_done_waiting < waiting) begin
      fail($sformatf("%s: only %0d beats waited at the table port when flush_done pulsed, the case holds %0d",
                     label, flush_done_waiting, waiting));
    end

    // keep the port held for a while, then let every waiting beat leave
    if (held) begin
      wait_cycles(PORT_HOLD_CYCLES);
    end
    if (record_in_flush && rec_outstanding != 0) begin
      fail($sformatf("%s: the record offered during the flush was not taken after flush_done", label));
    end
    req_hold = 1'b0;
    req_release = 0;
    since = cycle;
    while (port_waiting.size() > 0 && cycle - since < PORT_DRAIN_CYCLES) begin
      @(posedge clk);
    end
    if (port_waiting.size() > 0) begin
      fail($sformatf("%s: %0d beats still at the table port %0d cycles after it became ready",
                     label, port_waiting.size(), PORT_DRAIN_CYCLES));
    end
    if (record_in_flush) begin
      quiesce();
      wait_port_empty();
    end
    port_logging = 1'b0;

    // every beat of the flush left the port, beat 0 then beat 1, with index 0
    last_write = -1;
    late_fill = -1;
    left_after = 0;
    last_beat_cycle = 0;
    foreach (port_log[k]) begin
      item = port_log[k];
      if (item.write) begin
        last_write = k;
        if (item.sent > last_beat_cycle) begin
          last_beat_cycle = item.sent;
        end
        if (item.left > flush_done_cycle) begin
          left_after++;
        end
        if (item.index != 0) begin
          fail($sformatf("%s: flush write beat for line %h carries index %0d", label, item.line, item.index));
        end
        if (!is_flushed.exists(item.line)) begin
          fail($sformatf("%s: write beat for line %h, which was not resident at the flush", label, item.line));
        end else if (item.beat == 1'b0) begin
          if (first_write.exists(item.line)) begin
            fail($sformatf("%s: beat 0 of line %h left the port twice", label, item.line));
          end
          first_write[item.line] = k;
        end else begin
          if (second_write.exists(item.line)) begin
            fail($sformatf("%s: beat 1 of line %h left the port twice", label, item.line));
          end
          if (!first_write.exists(item.line)) begin
            fail($sformatf("%s: beat 1 of line %h left the port ahead of its beat 0", label, item.line));
          end
          second_write[item.line] = k;
        end
      end else if (record_in_flush && item.line == late_line && late_fill < 0) begin
        late_fill = k;
      end else begin
        fail($sformatf("%s: fill read for line %h at the table port during the flush", label, item.line));
      end
    end
    foreach (flushed[i]) begin
      if (!first_write.exists(flushed[i]) || !second_write.exists(flushed[i])) begin
        fail($sformatf("%s: line %h was resident at the flush, and its writeback did not leave the port",
                       label, flushed[i]));
      end
    end
    if (record_in_flush && late_fill < 0) begin
      fail($sformatf("%s: the record offered during the flush sent no fill read", label));
    end else if (record_in_flush && late_fill < last_write) begin
      fail($sformatf("%s: the fill read of the record offered during the flush left ahead of a flush beat", label));
    end
    $display("cycle %0d: flush_done: lines flushed %0d, write beats at the port %0d, of them after flush_done %0d",
             cycle, flushed.size(), first_write.size() + second_write.size(), left_after);
    if (last_write >= 0) begin
      $display("cycle %0d: flush_done came %0d cycles after the last write beat left the slice", cycle, flush_done_cycle - last_beat_cycle);
    end
    if (held && waiting > 0 && left_after < waiting) begin
      fail($sformatf("%s: %0d beats left the port after flush_done, the case holds %0d", label, left_after, waiting));
    end

    // the table holds every count, and every line is invalid
    if (!record_in_flush) begin
      wait_hints_idle();
      compare_table(label);
    end
    if (refetch) begin
      foreach (flushed[i]) begin
        invalid_way_expected[flushed[i]] = 1'b1;
        send(page_of(flushed[i], i % 8), 4'(i % 16), OP_READ);
      end
      quiesce();
      if (invalid_way_expected.size() != 0) begin
        fail($sformatf("%s: %0d flushed lines were not fetched again", label, invalid_way_expected.size()));
        invalid_way_expected.delete();
      end
    end
  endtask

  // run

  initial begin
    longint unsigned seed;

    // clear the bench state, since the start state is random
    rst = 1'b1;
    rec_valid = 1'b0;
    rec_data = '0;
    req_credit = 1'b0;
    rsp_valid = 1'b0;
    rsp_index = '0;
    rsp_beat = 1'b0;
    rsp_data = '0;
    hint_credit = 1'b0;
    flush_start = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    last_progress = 0;
    last_hint_cycle = 0;
    idle_mark = 0;
    record_queue.delete();
    generator = GEN_NONE;
    generator_budget = 0;
    send_gap_percent = 0;
    records_sent = 0;
    class_changes = 0;
    hints_total = 0;
    workload_base = '0;
    workload_recent.delete();
    workload_lines = 0;
    workload_period = 32;
    workload_window = 32;
    workload_hosts = 1;
    workload_clears = 2;
    window_first = 0;
    window_last = 0;
    window_first_cycle = 0;
    window_last_cycle = 0;
    footprint.delete();
    clear_percent = 2;
    drop_percent = 2;
    tag_counter = 0;
    max_outstanding = 0;
    req_hold = 1'b0;
    req_release = 0;
    port_logging = 1'b0;
    port_log.delete();
    last_request_cycle = 0;
    hint_hold = 1'b0;
    hint_release = 0;
    last_hint_page = '0;
    flush_count = 0;
    flush_beats = 0;
    flush_done_waiting = 0;
    flush_done_cycle = 0;
    reset_count = 0;
    reset_on_write_beat = 1'b0;
    duplicate_percent = 0;
    stale_after_reset = 1'b0;
    probe_page = '0;
    probe_armed = 1'b0;
    probe_waiting = 1'b0;
    probe_sent_cycle = 0;
    probe_latency = 0;
    flush_start_cycle = 0;
    profile = PROFILE_MIXED;
    set_latency(1, 20, 0, 4, 0);
    set_credit_delays(1, 4, 1, 4);
    reset_spine();
    reset_left = RESET_CYCLES - 1;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    tracing = $value$plusargs("trace_page=%h", trace_page);
    rng_state = mix64(seed);
    for (int i = 0; i < test_name.len(); i++) begin
      rng_state = mix64(rng_state ^ longint'(test_name[i]));
    end
    table_seed = mix64(rng_state ^ 64'h7AB1E);
    cycle_limit = 200000;
    bench_ready = 1'b1;
    $display("slice_tb: test %s, seed %0d", test_name, seed);

    // leave the first reset
    while (rst || cycle < 2) @(posedge clk);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "pending": test_pending();
      "c1": test_c1();
      "c2": test_c2();
      "hints": test_hints();
      "saturate": test_saturate();
      "flush": test_flush();
      "reset": test_reset();
      "stalls": test_stalls();
      "r18": test_r18();
      "flush_done": test_flush_done();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
