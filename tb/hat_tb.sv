// Restharrow-HAT top-level testbench
module hat_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hat_tb_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_RECORDS = 12'h010;
  localparam logic [11:0] REG_DROPPED_OP = 12'h014;
  localparam logic [11:0] REG_DROPPED_TENANT = 12'h018;
  localparam logic [11:0] REG_MISSES = 12'h01C;
  localparam logic [11:0] REG_WRITEBACKS = 12'h020;
  localparam logic [11:0] REG_HINTS = 12'h024;
  localparam logic [11:0] REG_STALE_RESPONSES = 12'h028;
  localparam logic [11:0] REG_TENANT_ENABLE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5248_4154;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // resets and timing
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 16;
  localparam int RESET_EDGES_TO_QUIET = 6;
  localparam int CORE_RESET_EDGES_TO_AXI_QUIET = 8;
  localparam int RELEASE_EDGES_TO_READY = 8;
  localparam int ROUND_TRIP = 200;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int AXI_TIMEOUT = 4000;
  localparam int ERROR_LIMIT = 12;

  // initial table contents
  localparam int PATTERN_COLD = 0;
  localparam int PATTERN_OWNED = 1;
  localparam int PATTERN_MIXED = 2;

  // Loops run to these variables, because Verilator unrolls constant loops at every call site and the
  // bench then takes minutes to compile.
  int head_count = HEADS;
  int slice_count = SLICES;

  // clocks, rising edges aligned
  real         period_ns = 0.7407;
  logic        clk = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  longint      cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // design ports
  logic [7:0]   head_valid = '0;
  logic [7:0]   head_ready;
  logic [49:0]  head_record [HEADS];

  logic         table_req_valid;
  logic         table_req_ready = 1'b0;
  logic         table_req_write;
  logic [32:0]  table_req_line;
  logic [6:0]   table_req_tag;
  logic         table_req_beat;
  logic [255:0] table_req_data;

  logic         table_rsp_valid = 1'b0;
  logic         table_rsp_ready;
  logic [6:0]   table_rsp_tag = '0;
  logic         table_rsp_beat = 1'b0;
  logic [255:0] table_rsp_data = '0;

  logic         hint_valid;
  logic [63:0]  hint_data;
  logic         hint_ready = 1'b0;

  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;

  logic         scan_en = 1'b0;
  logic [36:0]  scan_in = '0;
  logic [36:0]  scan_out;

  initial begin
    for (int head = 0; head < head_count; head++) begin
      head_record[head] = '0;
    end
  end

  restharrow_hat dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .head0_valid     (head_valid[0]),
    .head0_ready     (head_ready[0]),
    .head0_record    (head_record[0]),
    .head1_valid     (head_valid[1]),
    .head1_ready     (head_ready[1]),
    .head1_record    (head_record[1]),
    .head2_valid     (head_valid[2]),
    .head2_ready     (head_ready[2]),
    .head2_record    (head_record[2]),
    .head3_valid     (head_valid[3]),
    .head3_ready     (head_ready[3]),
    .head3_record    (head_record[3]),
    .head4_valid     (head_valid[4]),
    .head4_ready     (head_ready[4]),
    .head4_record    (head_record[4]),
    .head5_valid     (head_valid[5]),
    .head5_ready     (head_ready[5]),
    .head5_record    (head_record[5]),
    .head6_valid     (head_valid[6]),
    .head6_ready     (head_ready[6]),
    .head6_record    (head_record[6]),
    .head7_valid     (head_valid[7]),
    .head7_ready     (head_ready[7]),
    .head7_record    (head_record[7]),
    .table_req_valid (table_req_valid),
    .table_req_ready (table_req_ready),
    .table_req_write (table_req_write),
    .table_req_line  (table_req_line),
    .table_req_tag   (table_req_tag),
    .table_req_beat  (table_req_beat),
    .table_req_data  (table_req_data),
    .table_rsp_valid (table_rsp_valid),
    .table_rsp_ready (table_rsp_ready),
    .table_rsp_tag   (table_rsp_tag),
    .table_rsp_beat  (table_rsp_beat),
    .table_rsp_data  (table_rsp_data),
    .hint_valid      (hint_valid),
    .hint_data       (hint_data),
    .hint_ready      (hint_ready),
    .s_axi_aclk      (s_axi_aclk),
    .s_axi_aresetn   (s_axi_aresetn),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // failures and watchdog
  string  test_name = "workload";
  int     errors = 0;
  longint watchdog_cycles = 100000;

  function automatic void fail(string text);
    errors++;
    $display("FAIL %s cycle %0d: %s", test_name, cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, errors);
      $error("%s failed", test_name);
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      report_state();
      $display("BENCH FAIL: %s watchdog expired at cycle %0d", test_name, cycle);
      $error("%s timed out", test_name);
      $finish;
    end
  end

  // reference state of the records
  page_state    pages [logic [35:0]];
  logic [63:0]  preload [logic [35:0]];
  int           initial_pattern = PATTERN_COLD;
  logic [255:0] tenant_enabled = '1;
  longint       records_expected = 0;
  longint       dropped_op_expected = 0;
  longint       dropped_tenant_expected = 0;
  longint       stale_expected = 0;
  longint       hints_seen = 0;
  longint       table_reads = 0;
  longint       table_write_beats = 0;
  longint       slice_records [SLICES];
  longint       counted_total = 0;
  longint       records_total = 0;
  longint       fills_total = 0;
  logic [35:0]  traced_page = '1;
  int           traced_slice = -1;
  longint       report_cycle = -1;
  longint       class_change_total = 0;
  longint       hint_total_seen = 0;
  longint       last_head_transfer = 0;
  longint       last_table_request = 0;
  longint       last_hint_transfer = 0;
  bit           core_checks = 1'b0;
  bit           axi_checks = 1'b0;
  bit           random_inputs = 1'b0;

  initial begin
    for (int slice = 0; slice < slice_count; slice++) begin
      slice_records[slice] = 0;
    end
  end

  function automatic logic [3:0] page_owner(logic [35:0] page);
    return page[3:0] ^ page[11:8] ^ page[19:16];
  endfunction

  function automatic int pinned_head(logic [35:0] page);
    return int'(page[3:1] ^ page[6:4] ^ page[12:10]);
  endfunction

  function automatic logic [63:0] initial_entry(logic [35:0] page);
    logic [3:0] owner;
    owner = page_owner(page);
    if (preload.exists(page)) begin
      return preload[page];
    end
    case (initial_pattern)
      PATTERN_OWNED: return slot_entry(owner, 100, 4'd0, 0, 4'd0, 0, 4'd0, 0);
      PATTERN_MIXED: begin
        case (page[5:3] ^ page[2:0] ^ page[9:8])
          3'd0, 3'd1: return 64'd0;
          3'd2, 3'd3: return slot_entry(owner, 40, 4'd0, 0, 4'd0, 0, 4'd0, 0);
          3'd4, 3'd5: return slot_entry(owner, 30, owner ^ 4'd1, 20, 4'd0, 0, 4'd0, 0);
          3'd6: return slot_entry(owner, 5, owner ^ 4'd1, 6, owner ^ 4'd2, 7, owner ^ 4'd3, 8);
          default: return folded_entry(16'h0F0F ^ (16'd1 << owner), 500);
        endcase
      end
      default: return 64'd0;
    endcase
  endfunction

  function automatic page_state get_page(logic [35:0] page);
    if (!pages.exists(page)) begin
      pages[page] = new(page, initial_entry(page));
    end
    return pages[page];
  endfunction

  // table memory
  logic [511:0] table_memory [logic [32:0]];
  bit           filled_since_reset [logic [32:0]];
  int           line_reads [logic [32:0]];
  longint       read_accept_cycle [logic [32:0]];
  int           line_write_beats [logic [32:0]];

  function automatic logic [511:0] table_line(logic [32:0] line);
    logic [511:0] data;
    if (table_memory.exists(line)) begin
      return table_memory[line];
    end
    for (int offset = 0; offset < 8; offset++) begin
      data[64*offset +: 64] = initial_entry(make_page(line, offset));
    end
    return data;
  endfunction

  function automatic logic [63:0] table_entry(logic [35:0] page);
    logic [511:0] data;
    data = table_line(page_line(page));
    return data[64*int'(page[2:0]) +: 64];
  endfunction

  // record and hint accounting
  function automatic void record_accepted(int head, logic [49:0] record);
    page_state state;
    logic [35:0] page;
    bit changed;
    page = record_page(record);
    last_head_transfer = cycle;
    records_total++;
    if (page == traced_page || page_slice(page) == traced_slice) begin
      $display("trace cycle %0d: head %0d record page %09h host %0d tenant %0d op %0d", cycle, head, page,
               record_host(record), record_tenant(record), record_op(record));
    end
    if (!tenant_enabled[record_tenant(record)]) begin
      dropped_tenant_expected++;
      return;
    end
    if (record_op(record) == OP_DROP) begin
      dropped_op_expected++;
      return;
    end
    records_expected++;
    slice_records[page_slice(page)]++;
    state = get_page(page);
    state.head_mask[head] = 1'b1;
    state.last_record_cycle = cycle;
    if (record_op(record) == OP_CLEAR) begin
      changed = state.clear();
    end else begin
      changed = state.access(record_host(record));
      counted_total++;
    end
    if (changed) begin
      class_change_total++;
    end
  endfunction

  function automatic void hint_received(logic [63:0] hint);
    page_state state;
    logic [35:0] page;
    longint limit;
    page = hint_page(hint);
    if (page == traced_page) begin
      $display("trace cycle %0d: hint %s", cycle, hint_text(hint));
    end
    hints_seen++;
    hint_total_seen++;
    last_hint_transfer = cycle;
    if (!pages.exists(page)) begin
      fail($sformatf("hint for a page that no counted record named: %s", hint_text(hint)));
      return;
    end
    state = pages[page];
    if (hint_old(hint) > CLASS_SHARED || hint_new(hint) > CLASS_SHARED) begin
      fail($sformatf("hint with an unknown class: %s", hint_text(hint)));
    end else if (hint_old(hint) == hint_new(hint)) begin
      fail($sformatf("hint without a class change: %s", hint_text(hint)));
    end
    case (hint_new(hint))
      CLASS_COLD: begin
        if (hint_host(hint) != 0 || hint_total(hint) != 0) begin
          fail($sformatf("cold hint with a host or a total: %s", hint_text(hint)));
        end
      end
      CLASS_OWNED: begin
        if (hint_total(hint) < 1 || hint_total(hint) > COUNT_MAX || !state.hosts_ever[hint_host(hint)]) begin
          fail($sformatf("owned hint with a host or total that no record gave: %s", hint_text(hint)));
        end
      end
      default: begin
        if (hint_host(hint) != 0 || hint_total(hint) < 2) begin
          fail($sformatf("shared hint with a host or a total below 2: %s", hint_text(hint)));
        end
      end
    endcase
    limit = (state.peak_total > HINT_TOTAL_MAX) ? HINT_TOTAL_MAX : state.peak_total;
    if (hint_total(hint) > limit) begin
      fail($sformatf("hint total above the accesses counted so far (%0d): %s", limit, hint_text(hint)));
    end
    if (state.hinted_class != hint_old(hint)) begin
      fail($sformatf("hint starts from class %0d, but the page was last given class %0d: %s", hint_old(hint),
                     state.hinted_class, hint_text(hint)));
    end
    state.hinted_class = hint_new(hint);
    state.hints++;
    state.last_hint = hint;
    state.last_hint_cycle = cycle;
  endfunction

  // progress every 2000 cycles
  longint progress_records = 0;
  longint progress_fills = 0;
  longint progress_hints = 0;
  longint progress_slices [SLICES];

  initial begin
    for (int slice = 0; slice < SLICES; slice++) begin
      progress_slices[slice] = 0;
    end
  end

  always @(posedge clk) begin
    if (cycle % 2000 == 1999) begin
      $display("cycle %0d: %0d records (by slice %0d %0d %0d %0d %0d %0d %0d %0d), %0d fills, %0d hints in the last 2000 cycles",
               cycle + 1, records_total - progress_records, slice_records[0] - progress_slices[0],
               slice_records[1] - progress_slices[1], slice_records[2] - progress_slices[2],
               slice_records[3] - progress_slices[3], slice_records[4] - progress_slices[4],
               slice_records[5] - progress_slices[5], slice_records[6] - progress_slices[6],
               slice_records[7] - progress_slices[7], fills_total - progress_fills, hint_total_seen - progress_hints);
      for (int slice = 0; slice < SLICES; slice++) begin
        progress_slices[slice] = slice_records[slice];
      end
      progress_records = records_total;
      progress_fills = fills_total;
      progress_hints = hint_total_seen;
      if ($test$plusargs("report_state")) begin
        report_state();
      end
    end
    if (cycle == report_cycle) begin
      report_state();
    end
  end

  // head ports
  logic [49:0] head_queue [HEADS][$];
  int          head_gap_percent [HEADS];
  bit          heads_hold = 1'b0;

  initial begin
    for (int head = 0; head < head_count; head++) begin
      head_gap_percent[head] = 0;
    end
  end

  always @(posedge clk) begin
    for (int head = 0; head < head_count; head++) begin
      if (random_inputs) begin
        head_valid[head] <= 1'($urandom);
        head_record[head] <= {18'($urandom), 32'($urandom)};
      end else if (!core_checks) begin
        head_valid[head] <= 1'b0;
      end else begin
        if (head_valid[head] && head_ready[head] === 1'b1) begin
          record_accepted(head, head_record[head]);
        end
        if (!head_valid[head] || head_ready[head] === 1'b1) begin
          if (head_queue[head].size() != 0 && !heads_hold && $urandom_range(99) >= head_gap_percent[head]) begin
            head_valid[head] <= 1'b1;
            head_record[head] <= head_queue[head].pop_front();
          end else begin
            head_valid[head] <= 1'b0;
          end
        end
      end
    end
  end

  function automatic void offer(int head, logic [49:0] record);
    head_queue[head].push_back(record);
  endfunction

  function automatic bit heads_busy();
    for (int head = 0; head < head_count; head++) begin
      if (head_queue[head].size() != 0 || head_valid[head]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // table port model
  fill_read     reads_waiting [logic [6:0]];
  bit           line_waiting [logic [32:0]];
  longint       fill_hold [logic [32:0]];
  response_beat stale_beats [$];
  response_beat response_now = null;
  int           round_trip = ROUND_TRIP;
  int           request_ready_percent = 100;
  bit           request_stretches = 1'b0;
  bit           request_hold_low = 1'b0;
  int           request_stretch_left = 0;
  bit           request_stretch_low = 1'b0;
  bit           duplicate_next_beat = 1'b0;
  bit           stop_after_first_write_beat = 1'b0;
  bit           first_write_beat_seen = 1'b0;

  function automatic void table_request(logic write, logic [32:0] line, logic [6:0] tag, logic beat,
                                        logic [255:0] data);
    fill_read read;
    logic [511:0] contents;
    string problem;
    last_table_request = cycle;
    if (int'(tag[6:4]) != line_slice(line)) begin
      fail($sformatf("table request for line %09h carries slice %0d in its tag, the line hashes to %0d", line,
                     tag[6:4], line_slice(line)));
    end
    if (line == page_line(traced_page) || line_slice(line) == traced_slice) begin
      $display("trace cycle %0d: table %0s of line %09h tag %02h beat %0d, page entry %s", cycle,
               write ? "write" : "fill read", line, tag, beat,
               write ? (beat == traced_page[2] ? entry_text(data[64*int'(traced_page[1:0]) +: 64]) : "not in beat")
                     : entry_text(table_entry(traced_page)));
    end
    if (!write) begin
      fills_total++;
      table_reads++;
      line_reads[line] = line_reads.exists(line) ? line_reads[line] + 1 : 1;
      read_accept_cycle[line] = cycle;
      if (reads_waiting.exists(tag)) begin
        fail($sformatf("fill read of line %09h on tag %02h, which still waits for line %09h", line, tag,
                       reads_waiting[tag].line));
      end
      if (line_waiting.exists(line)) begin
        fail($sformatf("second fill read of line %09h while the first one is outstanding", line));
      end
      read = new;
      read.tag = tag;
      read.line = line;
      read.data = table_line(line);
      read.due = fill_hold.exists(line) ? fill_hold[line] : cycle + round_trip;
      read.beat_sent[0] = 0;
      read.beat_sent[1] = 0;
      read.first_beat = -1;
      read.second_due = 0;
      reads_waiting[tag] = read;
      line_waiting[line] = 1;
      filled_since_reset[line] = 1;
      return;
    end
    table_write_beats++;
    if (line_waiting.exists(line)) begin
      fail($sformatf("write of line %09h while its fill read is outstanding", line));
    end
    if (!filled_since_reset.exists(line)) begin
      fail($sformatf("write of line %09h, which was not fetched since the core reset", line));
    end
    for (int entry = 0; entry < 4; entry++) begin
      problem = entry_format_error(data[64*entry +: 64]);
      if (problem != "") begin
        fail($sformatf("write of line %09h beat %0d entry %0d: %s (%016h)", line, beat, entry, problem,
                       data[64*entry +: 64]));
      end
    end
    if (int'(beat) != (line_write_beats.exists(line) ? line_write_beats[line] % 2 : 0)) begin
      fail($sformatf("write beat %0d of line %09h out of order, a writeback sends beat 0 and then beat 1", beat,
                     line));
    end
    contents = table_line(line);
    contents[256*int'(beat) +: 256] = data;
    table_memory[line] = contents;
    line_write_beats[line] = line_write_beats.exists(line) ? line_write_beats[line] + 1 : 1;
    if (stop_after_first_write_beat && line_write_beats[line] % 2 == 1) begin
      stop_after_first_write_beat = 0;
      first_write_beat_seen = 1;
      request_hold_low = 1;
    end
  endfunction

  function automatic response_beat next_response();
    response_beat candidates [$];
    response_beat chosen;
    if (stale_beats.size() != 0) begin
      return stale_beats.pop_front();
    end
    foreach (reads_waiting[tag]) begin
      if (reads_waiting[tag].due <= cycle) begin
        for (int beat = 0; beat < 2; beat++) begin
          // a release with a beat order holds the other beat back until its own cycle
          if (reads_waiting[tag].first_beat >= 0 && beat != reads_waiting[tag].first_beat &&
              (!reads_waiting[tag].beat_sent[reads_waiting[tag].first_beat] ||
               cycle < reads_waiting[tag].second_due)) begin
            continue;
          end
          if (!reads_waiting[tag].beat_sent[beat]) begin
            chosen = new;
            chosen.tag = tag;
            chosen.beat = 1'(beat);
            chosen.data = reads_waiting[tag].data[256*beat +: 256];
            chosen.stale = 0;
            candidates.push_back(chosen);
          end
        end
      end
    end
    if (candidates.size() == 0) begin
      return null;
    end
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic void response_taken(response_beat beat);
    fill_read read;
    response_beat copy;
    if (beat.stale) begin
      return;
    end
    read = reads_waiting[beat.tag];
    read.beat_sent[beat.beat] = 1;
    if (read.line == page_line(traced_page)) begin
      $display("trace cycle %0d: fill beat %0d of tag %02h taken", cycle, beat.beat, beat.tag);
    end
    if (read.beat_sent[0] && read.beat_sent[1]) begin
      line_waiting.delete(read.line);
      reads_waiting.delete(beat.tag);
    end else if (duplicate_next_beat) begin
      duplicate_next_beat = 0;
      copy = new;
      copy.tag = beat.tag;
      copy.beat = beat.beat;
      copy.data = {8{32'hDEAD_BEEF}};
      copy.stale = 1;
      stale_beats.push_front(copy);
      stale_expected++;
      $display("cycle %0d: repeated beat %0d of tag %02h queued", cycle, beat.beat, beat.tag);
    end
  endfunction

  function automatic void release_fill(logic [32:0] line, longint due, int first_beat = -1, int gap = 1);
    fill_hold[line] = due;
    foreach (reads_waiting[tag]) begin
      if (reads_waiting[tag].line == line) begin
        reads_waiting[tag].due = due;
        reads_waiting[tag].first_beat = first_beat;
        reads_waiting[tag].second_due = due + gap;
      end
    end
  endfunction

  function automatic bit request_ready_next();
    if (request_hold_low) begin
      return 0;
    end
    if (request_stretches) begin
      if (request_stretch_left == 0) begin
        request_stretch_low = !request_stretch_low;
        request_stretch_left = request_stretch_low ? $urandom_range(40, 1) : $urandom_range(60, 1);
      end
      request_stretch_left--;
      return !request_stretch_low;
    end
    return $urandom_range(99) < request_ready_percent;
  endfunction

  always @(posedge clk) begin
    if (random_inputs) begin
      table_req_ready <= 1'($urandom);
      table_rsp_valid <= 1'($urandom);
      table_rsp_tag <= 7'($urandom);
      table_rsp_beat <= 1'($urandom);
      table_rsp_data <= {8{32'($urandom)}};
    end else if (!rst_n) begin
      // the neighbour is reset with the core and forgets its reads
      reads_waiting.delete();
      line_waiting.delete();
      response_now = null;
      table_req_ready <= 1'b0;
      table_rsp_valid <= 1'b0;
    end else begin
      if (table_req_valid === 1'b1 && table_req_ready && core_checks) begin
        table_request(table_req_write, table_req_line, table_req_tag, table_req_beat, table_req_data);
      end
      table_req_ready <= request_ready_next();
      if (table_rsp_valid && table_rsp_ready === 1'b1 && response_now != null) begin
        response_taken(response_now);
        response_now = null;
      end
      if (response_now == null) begin
        response_now = next_response();
        if (response_now != null) begin
          table_rsp_valid <= 1'b1;
          table_rsp_tag <= response_now.tag;
          table_rsp_beat <= response_now.beat;
          table_rsp_data <= response_now.data;
        end else begin
          table_rsp_valid <= 1'b0;
        end
      end
    end
  end

  function automatic void report_state();
    for (int head = 0; head < head_count; head++) begin
      if (head_valid[head]) begin
        $display("state at cycle %0d: head %0d offers page %09h of slice %0d, op %0d", cycle, head,
                 record_page(head_record[head]), page_slice(record_page(head_record[head])),
                 record_op(head_record[head]));
      end
    end
    $display("state at cycle %0d: head valid %b ready %b, records queued %0d %0d %0d %0d %0d %0d %0d %0d", cycle,
             head_valid, head_ready, head_queue[0].size(), head_queue[1].size(), head_queue[2].size(),
             head_queue[3].size(), head_queue[4].size(), head_queue[5].size(), head_queue[6].size(),
             head_queue[7].size());
    $display("state at cycle %0d: table request valid %b ready %b, fills outstanding %0d, hint valid %b ready %b, last record %0d, last request %0d, last hint %0d",
             cycle, table_req_valid, table_req_ready, reads_waiting.num(), hint_valid, hint_ready, last_head_transfer,
             last_table_request, last_hint_transfer);
  endfunction

  // hint port
  int hint_ready_percent = 100;
  bit hint_hold_low = 1'b0;

  always @(posedge clk) begin
    if (random_inputs) begin
      hint_ready <= 1'($urandom);
    end else begin
      if (hint_valid === 1'b1 && hint_ready && core_checks && rst_n) begin
        hint_received(hint_data);
      end
      hint_ready <= !hint_hold_low && $urandom_range(99) < hint_ready_percent;
    end
  end

  // port rules on clk
  //
  // Edges are counted from the first edge after a reset pin changes, so core_reset_cycles is 0 at the
  // first edge with rst_n low, and core_run_cycles is 0 at the first edge with rst_n high again.
  int           core_reset_cycles = 0;
  int           core_run_cycles = 0;
  bit           reset_activity_reported = 1'b0;
  int           reset_activity_count = 0;
  bit           request_waiting = 1'b0;
  logic [297:0] request_held = '0;
  bit           hint_waiting = 1'b0;
  logic [63:0]  hint_held = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_cycles <= core_reset_cycles + 1;
      core_run_cycles <= 0;
      request_waiting <= 1'b0;
      hint_waiting <= 1'b0;
      if (core_reset_cycles + 1 >= RESET_EDGES_TO_QUIET && !random_inputs) begin
        if (head_ready !== 8'h00 || table_req_valid !== 1'b0 || table_rsp_ready !== 1'b0 || hint_valid !== 1'b0) begin
          // report the first reset in full and count the others, so that the rest of the run still goes on
          if (!reset_activity_reported) begin
            if (reset_activity_count == 0) begin
              fail($sformatf("core port active at edge %0d after rst_n fell: head ready %b, request valid %b, response ready %b, hint valid %b",
                             core_reset_cycles + 1, head_ready, table_req_valid, table_rsp_ready, hint_valid));
            end
            reset_activity_count++;
          end
          reset_activity_reported = 1;
        end
      end
    end else begin
      core_reset_cycles <= 0;
      reset_activity_reported = 0;
      if (core_run_cycles < 1000) begin
        core_run_cycles <= core_run_cycles + 1;
      end
      if (core_checks && !random_inputs) begin
        if ($isunknown({head_ready, table_req_valid, table_rsp_ready, hint_valid})) begin
          fail("unknown value on a core handshake output");
        end
        if (core_run_cycles + 1 == RELEASE_EDGES_TO_READY && head_ready !== 8'hFF) begin
          fail($sformatf("head ready %b at the eighth edge after the core reset", head_ready));
        end
        if (core_run_cycles + 1 >= RELEASE_EDGES_TO_READY && table_rsp_ready !== 1'b1) begin
          fail("table_rsp_ready low outside the core reset");
        end
        if (table_req_valid === 1'b1 &&
            ($isunknown({table_req_write, table_req_line, table_req_tag, table_req_beat}) ||
             (table_req_write === 1'b1 && $isunknown(table_req_data)))) begin
          fail("unknown value on a valid table request");
        end
        if (hint_valid === 1'b1 && $isunknown(hint_data)) begin
          fail("unknown value on a valid hint");
        end
        if (request_waiting) begin
          if (table_req_valid !== 1'b1) begin
            fail("table request withdrawn before table_req_ready");
          end else if ({table_req_write, table_req_line, table_req_tag, table_req_beat,
                        table_req_write ? table_req_data : 256'd0} != request_held) begin
            fail($sformatf("table request changed while it waited for table_req_ready: %0s %09h tag %02h beat %0d, was %0s %09h tag %02h beat %0d",
                           table_req_write ? "write" : "read", table_req_line, table_req_tag, table_req_beat,
                           request_held[297] ? "write" : "read", request_held[296:264], request_held[263:257],
                           request_held[256]));
          end
        end
        if (hint_waiting) begin
          if (hint_valid !== 1'b1) begin
            fail("hint withdrawn before hint_ready");
          end else if (hint_data != hint_held) begin
            fail("hint changed while it waited for hint_ready");
          end
        end
        request_waiting <= table_req_valid === 1'b1 && !table_req_ready;
        request_held <= {table_req_write, table_req_line, table_req_tag, table_req_beat,
                         table_req_write ? table_req_data : 256'd0};
        hint_waiting <= hint_valid === 1'b1 && !hint_ready;
        hint_held <= hint_data;
      end
    end
  end

  // port rules on s_axi_aclk
  int          axi_reset_cycles = 0;
  int          core_reset_axi_edges = 0;
  int          axi_run_edges = 0;
  bit          axi_master_quiet = 1'b1;
  longint      axi_address_cycle = 0;
  longint      axi_data_cycle = 0;
  longint      axi_read_cycle = 0;
  longint      axi_write_answer_cycle = 0;
  longint      axi_read_answer_cycle = 0;
  longint      axi_writes_open = 0;
  longint      axi_reads_open = 0;
  longint      axi_addresses_taken = 0;
  longint      axi_data_taken = 0;
  bit          b_waiting = 1'b0;
  logic [1:0]  b_held = '0;
  bit          r_waiting = 1'b0;
  logic [33:0] r_held = '0;

  always @(posedge s_axi_aclk) begin
    if (random_inputs) begin
      s_axi_awaddr <= 12'($urandom);
      s_axi_awvalid <= 1'($urandom);
      s_axi_wdata <= $urandom;
      s_axi_wstrb <= 4'($urandom);
      s_axi_wvalid <= 1'($urandom);
      s_axi_bready <= 1'($urandom);
      s_axi_araddr <= 12'($urandom);
      s_axi_arvalid <= 1'($urandom);
      s_axi_rready <= 1'($urandom);
    end
    core_reset_axi_edges <= rst_n ? 0 : core_reset_axi_edges + 1;
    if (!rst_n || !s_axi_aresetn) begin
      axi_run_edges <= 0;
      axi_master_quiet = 1;
    end else if (axi_run_edges < 1000) begin
      axi_run_edges <= axi_run_edges + 1;
    end
    if (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid) begin
      axi_master_quiet = 0;
    end
    if (!s_axi_aresetn) begin
      axi_reset_cycles <= axi_reset_cycles + 1;
      axi_writes_open = 0;
      axi_reads_open = 0;
      axi_addresses_taken = 0;
      axi_data_taken = 0;
      b_waiting <= 1'b0;
      r_waiting <= 1'b0;
      if (axi_reset_cycles + 1 >= RESET_EDGES_TO_QUIET && !random_inputs) begin
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
          fail($sformatf("AXI port active in its reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
        end
      end
    end else begin
      axi_reset_cycles <= 0;
      if (axi_checks && !random_inputs) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
          fail("unknown value on an AXI handshake output");
        end
        if ((s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) ||
            (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))) begin
          fail("unknown value on a valid AXI response");
        end
        if (!rst_n && core_reset_axi_edges + 1 >= CORE_RESET_EDGES_TO_AXI_QUIET &&
            {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b0) begin
          fail($sformatf("AXI ready high at s_axi_aclk edge %0d of the core reset", core_reset_axi_edges + 1));
        end
        if (axi_run_edges + 1 == RELEASE_EDGES_TO_READY && axi_master_quiet &&
            {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111) begin
          fail($sformatf("AXI readies %b at the eighth edge after the resets", {s_axi_awready, s_axi_wready,
                                                                               s_axi_arready}));
        end
        if (s_axi_bvalid === 1'b1 && axi_writes_open == 0) begin
          fail("AXI write response without a write");
        end
        if (s_axi_rvalid === 1'b1 && axi_reads_open == 0) begin
          fail("AXI read response without a read");
        end
        if (b_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp != b_held)) begin
          fail("AXI write response withdrawn or changed before bready");
        end
        if (r_waiting && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} != r_held)) begin
          fail("AXI read response withdrawn or changed before rready");
        end
        b_waiting <= s_axi_bvalid === 1'b1 && !s_axi_bready;
        b_held <= s_axi_bresp;
        r_waiting <= s_axi_rvalid === 1'b1 && !s_axi_rready;
        r_held <= {s_axi_rresp, s_axi_rdata};
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        axi_addresses_taken++;
        axi_address_cycle = cycle;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        axi_data_taken++;
        axi_data_cycle = cycle;
      end
      axi_writes_open = (axi_addresses_taken < axi_data_taken) ? axi_addresses_taken : axi_data_taken;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        axi_write_answer_cycle = cycle;
        axi_addresses_taken--;
        axi_data_taken--;
        axi_writes_open--;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        axi_reads_open++;
        axi_read_cycle = cycle;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        axi_read_answer_cycle = cycle;
        axi_reads_open--;
      end
    end
  end

  // AXI4-Lite master
  //
  // The master drives and samples on falling edges. Verilator may resume a process that waits on a rising
  // edge after the design has updated its outputs, so the ready and valid seen at the falling edge before
  // a rising edge decide whether that rising edge is a handshake.
  int axi_response_delay = 0;
  bit write_aborted = 1'b0;
  bit read_aborted = 1'b0;

  task automatic write_abort();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    write_aborted = 1;
  endtask

  task automatic read_abort();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    read_aborted = 1;
  endtask

  task automatic axi_abort();
    write_abort();
    read_abort();
  endtask

  task automatic write_transfer(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response, input int order);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    int waited;
    write_aborted = 0;
    response = 2'b11;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = (order != 2);
    s_axi_wvalid = (order != 1);
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!address_done || !data_done) begin
      address_now = s_axi_awvalid && s_axi_awready === 1'b1;
      data_now = s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge s_axi_aclk);
      if (!s_axi_aresetn) begin
        write_abort();
        return;
      end
      if (address_now) begin
        address_done = 1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1;
        s_axi_wvalid = 1'b0;
      end
      if (order == 1 && address_done && !data_done) begin
        s_axi_wvalid = 1'b1;
      end
      if (order == 2 && data_done && !address_done) begin
        s_axi_awvalid = 1'b1;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %03h: no address or data handshake", address));
        write_abort();
        return;
      end
    end
    repeat ($urandom_range(axi_response_delay)) @(negedge s_axi_aclk);
    s_axi_bready = 1'b1;
    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      @(negedge s_axi_aclk);
      if (!s_axi_aresetn) begin
        write_abort();
        return;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %03h: no response", address));
        write_abort();
        return;
      end
    end
    response = s_axi_bresp;
    @(negedge s_axi_aclk);
    s_axi_bready = 1'b0;
  endtask

  task automatic read_transfer(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    read_aborted = 0;
    response = 2'b11;
    data = '0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arready !== 1'b1) begin
      @(negedge s_axi_aclk);
      if (!s_axi_aresetn) begin
        read_abort();
        return;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %03h: no address handshake", address));
        read_abort();
        return;
      end
    end
    @(negedge s_axi_aclk);
    s_axi_arvalid = 1'b0;
    repeat ($urandom_range(axi_response_delay)) @(negedge s_axi_aclk);
    s_axi_rready = 1'b1;
    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      @(negedge s_axi_aclk);
      if (!s_axi_aresetn) begin
        read_abort();
        return;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %03h: no response", address));
        read_abort();
        return;
      end
    end
    response = s_axi_rresp;
    data = s_axi_rdata;
    if (response == RESP_SLVERR && data != 32'd0) begin
      fail($sformatf("read of %03h answered SLVERR with data %08h", address, data));
    end
    @(negedge s_axi_aclk);
    s_axi_rready = 1'b0;
  endtask


  // One process carries out the writes of every test and another the reads, so that the handshake
  // code is compiled once.
  bit          write_wanted = 1'b0;
  bit          write_finished = 1'b0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  int          write_order = 0;
  logic [1:0]  write_response = '0;
  bit          read_wanted = 1'b0;
  bit          read_finished = 1'b0;
  logic [11:0] read_address = '0;
  logic [31:0] read_value = '0;
  logic [1:0]  read_response = '0;

  initial begin
    forever begin
      @(negedge s_axi_aclk);
      if (write_wanted) begin
        write_wanted = 0;
        write_transfer(write_address, write_data, write_strobe, write_response, write_order);
        write_finished = 1;
      end
    end
  end

  initial begin
    forever begin
      @(negedge s_axi_aclk);
      if (read_wanted) begin
        read_wanted = 0;
        read_transfer(read_address, read_value, read_response);
        read_finished = 1;
      end
    end
  end

  // order 0 sends address and data together, 1 the address first, 2 the data first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int order = 0);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_order = order;
    write_finished = 0;
    write_wanted = 1;
    while (!write_finished) begin
      @(negedge s_axi_aclk);
    end
    response = write_response;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_address = address;
    read_finished = 0;
    read_wanted = 1;
    while (!read_finished) begin
      @(negedge s_axi_aclk);
    end
    data = read_value;
    response = read_response;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    logic [1:0] response;
    axi_read(address, value, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("%s: read of %03h answered %b", what, address, response));
    end else if (value != expected) begin
      fail($sformatf("%s: read of %03h gave %08h, expected %08h", what, address, value, expected));
    end
  endtask

  task automatic expect_error_read(logic [11:0] address, string what);
    logic [31:0] value;
    logic [1:0] response;
    axi_read(address, value, response);
    if (response != RESP_SLVERR) begin
      fail($sformatf("%s: read of %03h answered %b, expected SLVERR", what, address, response));
    end else if (value != 32'd0) begin
      fail($sformatf("%s: read of %03h with SLVERR gave %08h, expected 0", what, address, value));
    end
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected,
                              string what, int order = 0);
    logic [1:0] response;
    axi_write(address, data, strobe, response, order);
    if (response != expected) begin
      fail($sformatf("%s: write of %03h answered %b, expected %b", what, address, response, expected));
    end
  endtask

  // tenant enables as the bench last wrote them
  function automatic void tenant_word_written(int word, logic [31:0] value, logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) begin
        tenant_enabled[32*word + 8*lane +: 8] = value[8*lane +: 8];
      end
    end
  endfunction

  task automatic write_tenant_word(int word, logic [31:0] value, logic [3:0] strobe = 4'hF);
    expect_write(REG_TENANT_ENABLE + 12'(4 * word), value, strobe, RESP_OKAY, "tenant enable");
    tenant_word_written(word, value, strobe);
    expect_read(REG_TENANT_ENABLE + 12'(4 * word), tenant_enabled[32*word +: 32], "tenant enable read back");
  endtask

  // resets
  int core_resets = 0;

  function automatic void resync_after_core_reset();
    foreach (pages[page]) begin
      pages[page].reload(table_entry(page));
    end
    records_expected = 0;
    dropped_op_expected = 0;
    dropped_tenant_expected = 0;
    stale_expected = 0;
    hints_seen = 0;
    table_reads = 0;
    table_write_beats = 0;
    filled_since_reset.delete();
    line_write_beats.delete();
    tenant_enabled = '1;
    core_checks = 1;
    core_resets++;
  endfunction

  longint core_release_cycle = 0;

  task automatic core_reset_pulse(int length = CORE_RESET_CYCLES);
    @(posedge clk);
    $display("cycle %0d: core reset for %0d cycles", cycle, length);
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    resync_after_core_reset();
    rst_n <= 1'b1;
    @(negedge clk);
    core_release_cycle = cycle;
  endtask

  task automatic axi_reset_pulse(int length = AXI_RESET_CYCLES);
    @(posedge s_axi_aclk);
    $display("cycle %0d: AXI reset for %0d cycles", cycle, length);
    s_axi_aresetn <= 1'b0;
    repeat (length) @(posedge s_axi_aclk);
    s_axi_aresetn <= 1'b1;
    axi_checks = 1;
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (2 * AXI_RESET_CYCLES) @(posedge s_axi_aclk);
    resync_after_core_reset();
    rst_n <= 1'b1;
    s_axi_aresetn <= 1'b1;
    axi_checks = 1;
    repeat (8) @(posedge clk);
  endtask

  // waiting
  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic until_cycle(longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_heads_idle(int limit = 20000);
    longint start;
    start = cycle;
    while (heads_busy()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        report_state();
        fail("heads still hold records: the record stream does not drain");
        return;
      end
    end
  endtask

  task automatic wait_quiet(int idle = 100, int limit = 40000);
    longint start;
    longint busy;
    start = cycle;
    busy = cycle;
    forever begin
      @(negedge clk);
      if (heads_busy() || reads_waiting.num() != 0 || response_now != null || stale_beats.size() != 0 ||
          hint_valid === 1'b1 || table_req_valid === 1'b1) begin
        busy = cycle;
      end
      if (last_head_transfer > busy) busy = last_head_transfer;
      if (last_table_request > busy) busy = last_table_request;
      if (last_hint_transfer > busy) busy = last_hint_transfer;
      if (cycle - busy >= idle) begin
        return;
      end
      if (cycle - start > limit) begin
        report_state();
        fail("the design does not settle: requests, responses or hints keep going");
        return;
      end
    end
  endtask

  task automatic wait_fill_accepted(logic [32:0] line, output longint accepted);
    longint start;
    start = cycle;
    while (!read_accept_cycle.exists(line)) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("no fill read for line %09h", line));
        accepted = cycle;
        return;
      end
    end
    accepted = read_accept_cycle[line];
  endtask

  task automatic wait_hint(page_state state, int previous, int limit = 400);
    longint start;
    start = cycle;
    while (state.hints == previous) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no hint for page %09h", state.page));
        return;
      end
    end
  endtask

  // Tests wait on this flag for their side processes, because wait fork inside a task does not
  // compile in Verilator.
  bit side_done = 1'b1;

  task automatic wait_side_done();
    longint start;
    start = cycle;
    while (!side_done) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("a side process of the test never ended");
        return;
      end
    end
  endtask

  task automatic restore_ports();
    request_ready_percent = 100;
    request_stretches = 0;
    request_hold_low = 0;
    hint_ready_percent = 100;
    hint_hold_low = 0;
    heads_hold = 0;
    axi_response_delay = 0;
    for (int head = 0; head < head_count; head++) begin
      head_gap_percent[head] = 0;
    end
  endtask

  // flush and comparisons
  task automatic flush_table(string why);
    logic [31:0] value;
    logic [1:0] response;
    int polls;
    $display("cycle %0d: flush (%s)", cycle, why);
    axi_write(REG_CONTROL, 32'd1, 4'hF, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("flush: CONTROL write answered %b", response));
      return;
    end
    polls = 0;
    do begin
      axi_read(REG_CONTROL, value, response);
      if (response != RESP_OKAY) begin
        fail($sformatf("flush: CONTROL read answered %b", response));
        return;
      end
      if (++polls > 4000) begin
        fail("flush: CONTROL.FLUSH stays set");
        return;
      end
    end while (value[0]);
    $display("cycle %0d: flush done after %0d polls", cycle, polls);
  endtask

  function automatic void compare_table();
    int checked;
    int untouched;
    logic [63:0] entry;
    string problem;
    checked = 0;
    untouched = 0;
    foreach (pages[page]) begin
      entry = table_entry(page);
      problem = pages[page].compare(entry);
      if (problem != "") begin
        fail($sformatf("table page %09h: %s; table holds %s, expected %s", page, problem, entry_text(entry),
                       pages[page].expected_text()));
      end
      if (pages[page].hinted_class != pages[page].class_now()) begin
        fail($sformatf("page %09h ends in class %0d, but its hints end in class %0d (%0d hints, last %s)", page,
                       pages[page].class_now(), pages[page].hinted_class, pages[page].hints,
                       pages[page].hints != 0 ? hint_text(pages[page].last_hint) : "none"));
      end
      checked++;
    end
    foreach (table_memory[line]) begin
      for (int offset = 0; offset < 8; offset++) begin
        if (!pages.exists(make_page(line, offset))) begin
          untouched++;
          if (table_memory[line][64*offset +: 64] != initial_entry(make_page(line, offset))) begin
            fail($sformatf("table page %09h changed without a record: %s", make_page(line, offset),
                           entry_text(table_memory[line][64*offset +: 64])));
          end
        end
      end
    end
    $display("cycle %0d: table compared, %0d pages with records, %0d written pages without", cycle, checked,
             untouched);
  endfunction

  // A phase that leaves its evidence in the slices flushes and judges its own pages, because a later
  // core reset takes the table as the new reference and drops whatever the slices still hold.
  task automatic check_phase_pages(string phase, logic [35:0] phase_pages [$]);
    logic [63:0] entry;
    string problem;
    int wrong;
    wait_heads_idle();
    wait_quiet(40);
    flush_table(phase);
    wait_quiet(40);
    wrong = 0;
    foreach (phase_pages[index]) begin
      if (!pages.exists(phase_pages[index])) begin
        continue;
      end
      entry = table_entry(phase_pages[index]);
      problem = pages[phase_pages[index]].compare(entry);
      if (problem == "" && pages[phase_pages[index]].hinted_class != pages[phase_pages[index]].class_now()) begin
        problem = $sformatf("hints end in class %0d", pages[phase_pages[index]].hinted_class);
      end
      if (problem != "") begin
        wrong++;
        fail($sformatf("%s: page %09h of slice %0d: %s; table holds %s, expected %s", phase, phase_pages[index],
                       page_slice(phase_pages[index]), problem, entry_text(entry),
                       pages[phase_pages[index]].expected_text()));
      end
    end
    $display("cycle %0d: %s judged, %0d pages, %0d wrong", cycle, phase, phase_pages.size(), wrong);
  endtask

  task automatic expect_counter(logic [11:0] address, longint expected, string name);
    logic [31:0] value;
    logic [1:0] response;
    axi_read(address, value, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("counter %s: read answered %b", name, response));
    end else if (value != 32'(expected)) begin
      fail($sformatf("counter %s reads %0d, expected %0d", name, value, expected));
    end
  endtask

  task automatic check_counters(string when);
    if (table_write_beats % 2 != 0) begin
      fail($sformatf("%0d write beats since the core reset, not whole lines", table_write_beats));
    end
    expect_counter(REG_RECORDS, records_expected, "RECORDS");
    expect_counter(REG_DROPPED_OP, dropped_op_expected, "DROPPED_OP");
    expect_counter(REG_DROPPED_TENANT, dropped_tenant_expected, "DROPPED_TENANT");
    expect_counter(REG_MISSES, table_reads, "MISSES");
    expect_counter(REG_WRITEBACKS, table_write_beats / 2, "WRITEBACKS");
    expect_counter(REG_HINTS, hints_seen, "HINTS");
    expect_counter(REG_STALE_RESPONSES, stale_expected, "STALE_RESPONSES");
    $display("cycle %0d: counters checked (%s): records %0d, op drops %0d, tenant drops %0d, misses %0d, writebacks %0d, hints %0d, stale %0d",
             cycle, when, records_expected, dropped_op_expected, dropped_tenant_expected, table_reads,
             table_write_beats / 2, hints_seen, stale_expected);
  endtask

  // traffic
  int unsigned line_seed = 1;
  int          traffic_set_span = 64;
  int          traffic_working_lines = 24;
  int          traffic_miss_one_in = 64;
  int          traffic_clear_one_in = 0;
  int          traffic_drop_one_in = 0;
  int          traffic_foreign_one_in = 4;
  int          traffic_tenants = 1;
  int          traffic_tenant_base = 0;
  bit          traffic_random_sets = 1'b0;
  logic [32:0] working [SLICES][$];
  int          working_set [SLICES];

  initial begin
    for (int slice = 0; slice < SLICES; slice++) begin
      working_set[slice] = 0;
    end
  end

  function automatic logic [32:0] fresh_line(int slice, int set);
    return make_line(slice, set, line_seed++);
  endfunction

  function automatic logic [49:0] random_record(int head);
    int slice;
    logic [32:0] line;
    logic [35:0] page;
    logic [3:0] host;
    logic [1:0] op;
    logic [7:0] tenant;
    bit pinned;
    slice = $urandom_range(SLICES - 1);
    // new lines take the sets in turn, so that no set holds three lines that are in use
    if (working[slice].size() == 0 ||
        (traffic_miss_one_in != 0 && $urandom_range(traffic_miss_one_in - 1) == 0)) begin
      line = fresh_line(slice, traffic_random_sets ? $urandom_range(traffic_set_span - 1)
                                                   : working_set[slice] % traffic_set_span);
      working_set[slice]++;
      working[slice].push_back(line);
      if (working[slice].size() > traffic_working_lines) begin
        void'(working[slice].pop_front());
      end
    end else begin
      line = working[slice][$urandom_range(working[slice].size() - 1)];
    end
    page = make_page(line, $urandom_range(7));
    // pages with odd offsets take records from one head only, so their clears are ordered
    pinned = page[0];
    if (pinned && pinned_head(page) != head) begin
      page[0] = 1'b0;
      pinned = 0;
    end
    host = page_owner(page);
    if (traffic_foreign_one_in != 0 && $urandom_range(traffic_foreign_one_in - 1) == 0) begin
      host = 4'($urandom);
    end
    op = 2'($urandom_range(1));
    if (pinned && traffic_clear_one_in != 0 && $urandom_range(traffic_clear_one_in - 1) == 0) begin
      op = OP_CLEAR;
    end
    if (traffic_drop_one_in != 0 && $urandom_range(traffic_drop_one_in - 1) == 0) begin
      op = OP_DROP;
    end
    tenant = 8'(traffic_tenant_base + $urandom_range(traffic_tenants - 1));
    return make_record(page, host, tenant, op);
  endfunction

  function automatic void offer_random(int per_head);
    for (int count = 0; count < per_head; count++) begin
      for (int head = 0; head < head_count; head++) begin
        offer(head, random_record(head));
      end
    end
  endfunction

  function automatic void traffic_profile(int set_span, int working_lines, int miss_one_in);
    traffic_set_span = set_span;
    traffic_working_lines = working_lines;
    traffic_miss_one_in = miss_one_in;
    for (int slice = 0; slice < slice_count; slice++) begin
      working[slice].delete();
      working_set[slice] = 0;
    end
  endfunction

  // windows over the slice counts
  longint window_start_records [SLICES];
  longint window_start_cycle = 0;
  longint window_start_hints = 0;
  longint window_start_changes = 0;
  longint window_start_counted = 0;

  function automatic void window_open();
    for (int slice = 0; slice < slice_count; slice++) begin
      window_start_records[slice] = slice_records[slice];
    end
    window_start_cycle = cycle;
    window_start_hints = hint_total_seen;
    window_start_changes = class_change_total;
    window_start_counted = records_expected;
  endfunction

  function automatic real window_rate(int slice);
    return real'(slice_records[slice] - window_start_records[slice]) / real'(cycle - window_start_cycle);
  endfunction

  function automatic real window_lowest_rate();
    real lowest;
    lowest = 2.0;
    for (int slice = 0; slice < slice_count; slice++) begin
      if (window_rate(slice) < lowest) begin
        lowest = window_rate(slice);
      end
    end
    return lowest;
  endfunction

  // workload: one record per cycle for every slice, one line miss in 32 records
  logic [32:0] workload_recent [SLICES][$];
  int          workload_index [SLICES];
  int          workload_set [SLICES];

  function automatic logic [49:0] workload_record(int slice);
    logic [32:0] line;
    logic [35:0] page;
    logic [3:0] host;
    if (workload_index[slice] % 32 == 0) begin
      line = fresh_line(slice, workload_set[slice]);
      workload_set[slice] = (workload_set[slice] + 1) % 16;
      workload_recent[slice].push_back(line);
      if (workload_recent[slice].size() > 12) begin
        void'(workload_recent[slice].pop_front());
      end
    end else begin
      line = workload_recent[slice][$urandom_range(workload_recent[slice].size() - 1)];
    end
    workload_index[slice]++;
    page = make_page(line, $urandom_range(7));
    host = page_owner(page);
    if ($urandom_range(31) == 0) begin
      host = host ^ 4'($urandom_range(15, 1));
    end
    return make_record(page, host, 8'd0, 2'($urandom_range(1)));
  endfunction

  task automatic test_workload();
    localparam int WARM = 2000;
    localparam int WINDOW = 4000;
    localparam int TAIL = 400;
    real lowest;
    real change_rate;
    longint records;
    initial_pattern = PATTERN_OWNED;
    watchdog_cycles = 30000;
    for (int slice = 0; slice < slice_count; slice++) begin
      workload_index[slice] = 0;
      workload_set[slice] = 0;
    end
    // heads rotate over the slices in blocks of 64 records, so every slice is offered one record per cycle
    for (int index = 0; index < WARM + WINDOW + TAIL; index++) begin
      for (int head = 0; head < head_count; head++) begin
        offer(head, workload_record((head + index / 64) % SLICES));
      end
    end
    $display("cycle %0d: workload offered, %0d records per head", cycle, WARM + WINDOW + TAIL);
    clocks(WARM);
    window_open();
    clocks(WINDOW);
    lowest = window_lowest_rate();
    records = records_expected - window_start_counted;
    change_rate = real'(class_change_total - window_start_changes) / real'(records > 0 ? records : 1);
    for (int slice = 0; slice < slice_count; slice++) begin
      $display("slice %0d: %0.4f records per cycle", slice, window_rate(slice));
    end
    $display("FIGURE slice_records_per_cycle %0.4f", lowest);
    $display("FIGURE class_change_rate %0.4f", change_rate);
    $display("FIGURE hint_rate %0.4f", real'(hint_total_seen - window_start_hints) / real'(WINDOW));
    wait_heads_idle();
  endtask

  // latency: uncontended hits from every head to every slice
  task automatic test_latency();
    logic [32:0] lines [SLICES];
    logic [35:0] page;
    page_state state;
    int previous;
    longint latency;
    longint worst;
    longint best;
    logic [63:0] expected;
    initial_pattern = PATTERN_OWNED;
    watchdog_cycles = 20000;
    worst = 0;
    best = NEVER;
    for (int slice = 0; slice < slice_count; slice++) begin
      lines[slice] = fresh_line(slice, 7);
      for (int offset = 0; offset < 8; offset++) begin
        page = make_page(lines[slice], offset);
        offer(slice, make_record(page, page_owner(page), 8'd0, OP_READ));
      end
    end
    wait_heads_idle();
    wait_quiet(40);
    $display("cycle %0d: latency lines warm", cycle);
    for (int pass = 0; pass < 2; pass++) begin
      for (int slice = 0; slice < slice_count; slice++) begin
        for (int head = 0; head < head_count; head++) begin
          page = make_page(lines[slice], head);
          state = pages[page];
          previous = state.hints;
          @(negedge clk);
          if (pass == 0) begin
            offer(head, make_record(page, page_owner(page) ^ 4'd1, 8'd0, OP_WRITE));
            expected = make_hint(page, CLASS_OWNED, CLASS_SHARED, 4'd0, 102);
          end else begin
            offer(head, make_record(page, 4'd0, 8'd0, OP_CLEAR));
            expected = make_hint(page, CLASS_SHARED, CLASS_COLD, 4'd0, 0);
          end
          wait_hint(state, previous);
          latency = state.last_hint_cycle - state.last_record_cycle;
          if (state.last_hint != expected) begin
            fail($sformatf("latency probe: hint %s, expected %s", hint_text(state.last_hint), hint_text(expected)));
          end
          if (latency > worst) begin
            worst = latency;
          end
          if (latency < best) begin
            best = latency;
          end
          clocks(4);
        end
      end
      $display("cycle %0d: latency pass %0d done, worst so far %0d cycles", cycle, pass, worst);
    end
    $display("FIGURE hint_latency_cycles %0d", worst);
    if (best != worst) begin
      fail($sformatf("hint latency ranges from %0d to %0d cycles over heads and slices, expected one count", best,
                     worst));
    end
  endtask

  // check eight misses in a row at every slice
  task automatic probe_pending_lines(string when);
    logic [32:0] lines [$];
    longint first;
    longint last;
    int late;
    flush_table({"before the pending-line probe ", when});
    wait_quiet(40);
    @(negedge clk);
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int index = 0; index < 8; index++) begin
        lines.push_back(fresh_line(slice, 8 * index + slice));
        offer(slice, make_record(make_page(lines[$], index), 4'(index), 8'd0, OP_READ));
      end
    end
    wait_heads_idle();
    wait_quiet(40);
    first = NEVER;
    last = 0;
    foreach (lines[index]) begin
      if (!read_accept_cycle.exists(lines[index])) begin
        fail($sformatf("pending-line probe (%s): no fill read for line %09h", when, lines[index]));
        return;
      end
      if (read_accept_cycle[lines[index]] < first) first = read_accept_cycle[lines[index]];
      if (read_accept_cycle[lines[index]] > last) last = read_accept_cycle[lines[index]];
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      late = 0;
      for (int index = 0; index < 8; index++) begin
        if (read_accept_cycle[lines[8 * slice + index]] - first > 150) begin
          late++;
        end
      end
      if (late != 0) begin
        fail($sformatf("pending-line probe (%s): slice %0d sent %0d of 8 fill reads only after a fill returned",
                       when, slice, late));
      end
    end
    $display("cycle %0d: pending-line probe (%s), 64 fill reads within %0d cycles", cycle, when, last - first);
  endtask

  // hashed random traffic from eight heads
  task automatic test_random();
    int seed;
    initial_pattern = PATTERN_MIXED;
    watchdog_cycles = 30000;
    traffic_profile(64, 32, 256);
    traffic_clear_one_in = 64;
    traffic_drop_one_in = 100;
    traffic_foreign_one_in = 4;
    void'($value$plusargs("pattern=%d", initial_pattern));
    void'($value$plusargs("clear_one_in=%d", traffic_clear_one_in));
    void'($value$plusargs("drop_one_in=%d", traffic_drop_one_in));
    void'($value$plusargs("foreign_one_in=%d", traffic_foreign_one_in));
    void'($value$plusargs("miss_one_in=%d", traffic_miss_one_in));
    traffic_random_sets = $test$plusargs("random_sets");
    if ($value$plusargs("seed=%d", seed)) begin
      repeat (seed) void'($urandom);
    end
    // crowded sets stall the stream on reserved ways, so that variant offers fewer records
    offer_random(traffic_random_sets ? 800 : 2500);
    $display("cycle %0d: random traffic offered", cycle);
    clocks(300);
    window_open();
    clocks(2000);
    // crowded sets measure no rate, so that variant prints its rates as plain lines
    for (int slice = 0; slice < slice_count; slice++) begin
      $display("%sslice_rate_%0d %0.4f", traffic_random_sets ? "" : "FIGURE ", slice, window_rate(slice));
    end
    $display("%sslice_records_per_cycle_random %0.4f", traffic_random_sets ? "" : "FIGURE ", window_lowest_rate());
    $display("%sclass_change_rate_random %0.4f", traffic_random_sets ? "" : "FIGURE ",
             real'(class_change_total - window_start_changes) / real'(records_expected - window_start_counted + 1));
    wait_heads_idle();
    restore_ports();
    probe_pending_lines("after random traffic");
  endtask

  // review cases of the first design review
  task automatic review_r1();
    logic [32:0] line;
    logic [35:0] page;
    for (int round = 0; round < 2; round++) begin
      line = fresh_line(round == 0 ? 0 : 5, 9);
      page = make_page(line, 0);
      @(negedge clk);
      for (int head = 0; head < head_count; head++) begin
        if (head < 4) begin
          offer(head, make_record(page, round == 0 ? 4'(head) : 4'(1 + head % 2), 8'd0, OP_READ));
        end else begin
          offer(head, make_record(make_page(line, head), 4'(head), 8'd0, OP_WRITE));
        end
      end
      for (int count = 0; count < 12; count++) begin
        offer(0, make_record(page, 4'd9, 8'd0, OP_READ));
        offer(1, make_record(page, round == 0 ? 4'd10 : 4'd9, 8'd0, OP_WRITE));
        offer(4, make_record(make_page(line, 4), 4'd4, 8'd0, OP_READ));
      end
      wait_heads_idle();
      wait_quiet(40);
      if (!line_reads.exists(line) || line_reads[line] != 1) begin
        fail($sformatf("R1: line %09h fetched %0d times, expected once", line,
                       line_reads.exists(line) ? line_reads[line] : 0));
      end
    end
    $display("cycle %0d: R1 done", cycle);
  endtask

  task automatic review_r2_r3();
    logic [32:0] hot_line;
    logic [32:0] line;
    logic [35:0] hot_page;
    hot_line = fresh_line(2, 11);
    hot_page = make_page(hot_line, 3);
    offer(2, make_record(hot_page, 4'd4, 8'd0, OP_READ));
    wait_heads_idle();
    wait_quiet(40);
    line = fresh_line(2, 12);
    for (int offset = 0; offset < 8; offset++) begin
      preload[make_page(line, offset)] = slot_entry(4'd1, 500, 4'd0, 0, 4'd0, 0, 4'd0, 0);
    end
    @(negedge clk);
    for (int count = 0; count < 400; count++) begin
      offer(0, make_record(make_page(line, 3), 4'd2, 8'd0, OP_WRITE));
      offer(1, make_record(make_page(line, count % 8), 4'd3, 8'd0, OP_READ));
      offer(2, make_record(hot_page, 4'd4, 8'd0, OP_READ));
      offer(3, make_record(make_page(line, 3), 4'd5, 8'd0, OP_READ));
    end
    wait_heads_idle();
    wait_quiet(40);
    $display("cycle %0d: R2 and R3 done", cycle);
  endtask

  task automatic review_r4();
    logic [32:0] line;
    page_state state;
    line = fresh_line(4, 13);
    preload[make_page(line, 1)] = slot_entry(4'd1, 500, 4'd0, 0, 4'd0, 0, 4'd0, 0);
    preload[make_page(line, 2)] = slot_entry(4'd1, 500, 4'd0, 0, 4'd0, 0, 4'd0, 0);
    preload[make_page(line, 3)] = slot_entry(4'd1, 500, 4'd3, 5, 4'd0, 0, 4'd0, 0);
    preload[make_page(line, 4)] = slot_entry(4'd1, 500, 4'd0, 0, 4'd0, 0, 4'd0, 0);
    @(negedge clk);
    offer(4, make_record(make_page(line, 0), 4'd7, 8'd0, OP_READ));
    offer(4, make_record(make_page(line, 1), 4'd0, 8'd0, OP_CLEAR));
    offer(4, make_record(make_page(line, 1), 4'd2, 8'd0, OP_READ));
    offer(4, make_record(make_page(line, 2), 4'd0, 8'd0, OP_CLEAR));
    offer(4, make_record(make_page(line, 3), 4'd0, 8'd0, OP_CLEAR));
    offer(4, make_record(make_page(line, 3), 4'd2, 8'd0, OP_READ));
    offer(4, make_record(make_page(line, 3), 4'd5, 8'd0, OP_WRITE));
    wait_heads_idle();
    wait_quiet(40);
    offer(4, make_record(make_page(line, 4), 4'd0, 8'd0, OP_CLEAR));
    offer(4, make_record(make_page(line, 4), 4'd3, 8'd0, OP_READ));
    wait_heads_idle();
    wait_quiet(40);
    if (pages[make_page(line, 1)].hints != 0) begin
      fail($sformatf("R4: cleared and reowned page %09h gave a hint %s", make_page(line, 1),
                     hint_text(pages[make_page(line, 1)].last_hint)));
    end
    state = pages[make_page(line, 2)];
    if (state.hints != 1 || state.last_hint != make_hint(state.page, CLASS_OWNED, CLASS_COLD, 4'd0, 0)) begin
      fail($sformatf("R4: cleared pending page %09h gave %0d hints, last %s", state.page, state.hints,
                     state.hints != 0 ? hint_text(state.last_hint) : "none"));
    end
    $display("cycle %0d: R4 done", cycle);
  endtask

  task automatic review_r15();
    logic [32:0] line;
    logic [35:0] shared_page;
    logic [35:0] owned_page;
    line = fresh_line(6, 14);
    shared_page = make_page(line, 5);
    owned_page = make_page(line, 6);
    preload[shared_page] = slot_entry(4'd1, 10, 4'd2, 10, 4'd0, 0, 4'd0, 0);
    preload[owned_page] = slot_entry(4'd1, 10, 4'd0, 0, 4'd0, 0, 4'd0, 0);
    @(negedge clk);
    for (int count = 0; count < 4; count++) begin
      offer(6, make_record(shared_page, 4'd3, 8'd0, OP_READ));
      offer(6, make_record(owned_page, 4'd1, 8'd0, OP_READ));
    end
    wait_heads_idle();
    wait_quiet(40);
    if (pages[shared_page].hints != 0 || pages[owned_page].hints != 0) begin
      fail($sformatf("R15: pending hits on pages the table holds gave hints (%0d, %0d)", pages[shared_page].hints,
                     pages[owned_page].hints));
    end
    $display("cycle %0d: R15 done", cycle);
  endtask

  task automatic review_r8();
    logic [35:0] probe_pages [$];
    logic [35:0] page;
    longint offered;
    longint accepted_before;
    page_state state;
    hint_hold_low = 1;
    offered = 0;
    accepted_before = records_expected;
    @(negedge clk);
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int count = 0; count < 32; count++) begin
        page = make_page(fresh_line(slice, 16 + count), count % 8);
        probe_pages.push_back(page);
        offer(slice, make_record(page, 4'((slice + count) % 16), 8'd0, OP_READ));
        offered++;
      end
    end
    clocks(1500);
    if (!heads_busy()) begin
      fail("R8: every record was taken while hint_ready stayed low, the stream never stalled");
    end
    if (cycle - last_head_transfer < 400) begin
      fail($sformatf("R8: records still taken %0d cycles ago with hint_ready low", cycle - last_head_transfer));
    end
    $display("cycle %0d: R8 stream stalled after %0d of %0d records", cycle, records_expected - accepted_before,
             offered);
    hint_hold_low = 0;
    wait_heads_idle();
    wait_quiet(40);
    foreach (probe_pages[index]) begin
      state = pages[probe_pages[index]];
      if (state.hints != 1 ||
          state.last_hint != make_hint(state.page, CLASS_COLD, CLASS_OWNED, 4'((index / 32 + index % 32) % 16), 1)) begin
        fail($sformatf("R8: page %09h gave %0d hints, last %s", state.page, state.hints,
                       state.hints != 0 ? hint_text(state.last_hint) : "none"));
      end
    end
    $display("cycle %0d: R8 done", cycle);
  endtask

  task automatic review_r17_r18();
    logic [32:0] first;
    logic [32:0] second;
    logic [32:0] third;
    logic [32:0] other;
    longint accepted;
    int slice;
    // R17: evict a line 0 to 3 records after a hit on it, with the other way reserved
    for (int gap = 0; gap < 4; gap++) begin
      slice = 3 + gap;
      first = fresh_line(slice, 30);
      second = fresh_line(slice, 30);
      third = fresh_line(slice, 30);
      other = fresh_line(slice, 31);
      offer(slice, make_record(make_page(first, 0), 4'd1, 8'd0, OP_READ));
      offer(slice, make_record(make_page(other, 0), 4'd1, 8'd0, OP_READ));
      wait_heads_idle();
      wait_quiet(30);
      fill_hold[second] = NEVER;
      offer(slice, make_record(make_page(second, 0), 4'd2, 8'd0, OP_READ));
      wait_fill_accepted(second, accepted);
      @(negedge clk);
      offer(slice, make_record(make_page(first, 5), 4'd3, 8'd0, OP_WRITE));
      for (int count = 0; count < gap; count++) begin
        offer(slice, make_record(make_page(other, count), 4'd4, 8'd0, OP_READ));
      end
      offer(slice, make_record(make_page(third, 0), 4'd5, 8'd0, OP_READ));
      wait_heads_idle();
      release_fill(second, cycle + 5);
      wait_quiet(30);
    end
    // R18: fetch an evicted dirty line again right away
    for (int round = 0; round < 2; round++) begin
      slice = 1 + 6 * round;
      first = fresh_line(slice, 33);
      second = fresh_line(slice, 33);
      third = fresh_line(slice, 33);
      offer(slice, make_record(make_page(first, 0), 4'd1, 8'd0, OP_READ));
      offer(slice, make_record(make_page(second, 0), 4'd1, 8'd0, OP_READ));
      wait_heads_idle();
      wait_quiet(30);
      @(negedge clk);
      offer(slice, make_record(make_page(first, 1), 4'd2, 8'd0, OP_READ));
      offer(slice, make_record(make_page(second, 1), 4'd2, 8'd0, OP_READ));
      offer(slice, make_record(make_page(third, 0), 4'd3, 8'd0, OP_READ));
      offer(slice, make_record(make_page(first, 2), 4'd4, 8'd0, OP_WRITE));
      wait_heads_idle();
      wait_quiet(30);
    end
    $display("cycle %0d: R17 and R18 done", cycle);
  endtask

  // A hit reads its entry macro in S2 while the record three ahead of it writes the same word in S5, so
  // only the wrapper's forwarding carries that write. Slot 2 holds an odd count at each such read.
  task automatic review_entry_forwarding();
    logic [32:0] line [SLICES];
    logic [35:0] phase_pages [$];
    for (int slice = 0; slice < slice_count; slice++) begin
      line[slice] = fresh_line(slice, 2);
      for (int offset = 0; offset < 8; offset++) begin
        phase_pages.push_back(make_page(line[slice], offset));
        offer(slice, make_record(make_page(line[slice], offset), 4'd1, 8'd0, OP_READ));
        offer(slice, make_record(make_page(line[slice], offset), 4'd2, 8'd0, OP_READ));
      end
    end
    wait_heads_idle();
    wait_quiet(40);
    @(negedge clk);
    for (int between = 1; between < 4; between++) begin
      for (int offset = 0; offset < 8; offset++) begin
        for (int slice = 0; slice < slice_count; slice++) begin
          offer(slice, make_record(make_page(line[slice], offset), 4'd3, 8'd0, OP_READ));
          for (int count = 0; count < between; count++) begin
            offer(slice, make_record(make_page(line[slice], (offset + 1 + count) % 8), 4'd1, 8'd0, OP_READ));
          end
          offer(slice, make_record(make_page(line[slice], offset), 4'd3, 8'd0, OP_WRITE));
        end
      end
    end
    check_phase_pages("entry forwarding", phase_pages);
    $display("cycle %0d: entry forwarding done", cycle);
  endtask

  // Both ways of every set hold lines at once. Then a hit makes the other line of the set the least
  // recently used one, and a new line must replace exactly that one. The second round hits the other way.
  task automatic review_set_ways();
    logic [32:0] line [SLICES][64][4];
    logic [32:0] kept;
    logic [32:0] replaced;

    // shorten the table round trip
    round_trip = 40;
    for (int set = 0; set < 64; set++) begin
      for (int slice = 0; slice < slice_count; slice++) begin
        for (int index = 0; index < 4; index++) begin
          line[slice][set][index] = fresh_line(slice, set);
        end
      end
    end

    // fill both ways
    for (int set = 0; set < 64; set++) begin
      for (int slice = 0; slice < slice_count; slice++) begin
        offer(slice, make_record(make_page(line[slice][set][0], 0), 4'd1, 8'd0, OP_READ));
        offer(slice, make_record(make_page(line[slice][set][1], 0), 4'd1, 8'd0, OP_READ));
      end
    end
    wait_heads_idle();
    wait_quiet(40);
    $display("cycle %0d: set ways filled", cycle);

    for (int round = 0; round < 2; round++) begin
      // hit the line to keep
      for (int set = 0; set < 64; set++) begin
        for (int slice = 0; slice < slice_count; slice++) begin
          offer(slice, make_record(make_page(line[slice][set][2 * round], 1), 4'd1, 8'd0, OP_WRITE));
        end
      end
      wait_heads_idle();
      wait_quiet(40);

      // Replace the least recently used line. The misses are spaced so that none waits for room in
      // the request queue, because a miss that retries can repair a wrong victim choice.
      for (int set = 0; set < 64; set++) begin
        for (int slice = 0; slice < slice_count; slice++) begin
          offer(slice, make_record(make_page(line[slice][set][round + 2], 0), 4'd1, 8'd0, OP_READ));
        end
        clocks(30);
      end
      wait_heads_idle();
      wait_quiet(40);

      // check the writebacks
      for (int set = 0; set < 64; set++) begin
        for (int slice = 0; slice < slice_count; slice++) begin
          kept = line[slice][set][2 * round];
          replaced = line[slice][set][1 - round];
          if (line_write_beats.exists(kept)) begin
            fail($sformatf("ways: slice %0d set %0d evicted the recently hit line %09h", slice, set, kept));
          end
          if (!line_write_beats.exists(replaced) || line_write_beats[replaced] != 2) begin
            fail($sformatf("ways: slice %0d set %0d did not write back the least recently used line %09h once",
                           slice, set, replaced));
          end
        end
      end
      $display("cycle %0d: set ways round %0d checked", cycle, round);
    end
    round_trip = ROUND_TRIP;

    // check the fetches
    for (int set = 0; set < 64; set++) begin
      for (int slice = 0; slice < slice_count; slice++) begin
        for (int index = 0; index < 4; index++) begin
          if (!line_reads.exists(line[slice][set][index]) || line_reads[line[slice][set][index]] != 1) begin
            fail($sformatf("ways: slice %0d set %0d line %0d (%09h) fetched %0d times, expected once", slice, set,
                           index, line[slice][set][index],
                           line_reads.exists(line[slice][set][index]) ? line_reads[line[slice][set][index]] : 0));
          end
        end
      end
    end
    $display("cycle %0d: set ways done", cycle);
  endtask

  // A clear or an access reaches S3 and S4 while a fill beat merges. The slices run side by side, with
  // their fills returned three cycles apart so that their beats never queue behind each other.
  task automatic review_merge_window();
    logic [32:0] line [SLICES];
    logic [35:0] phase_pages [$];
    longint accepted;
    longint base;
    for (int step = 0; step < 20; step++) begin
      for (int slice = 0; slice < slice_count; slice++) begin
        line[slice] = fresh_line(slice, 56 + step % 8);
        for (int offset = 0; offset < 8; offset++) begin
          phase_pages.push_back(make_page(line[slice], offset));
        end
        preload[make_page(line[slice], 1)] = slot_entry(4'd6, 7, 4'd0, 0, 4'd0, 0, 4'd0, 0);
        preload[make_page(line[slice], 5)] = slot_entry(4'd6, 7, 4'd9, 2, 4'd0, 0, 4'd0, 0);
        fill_hold[line[slice]] = NEVER;
        offer(slice, make_record(make_page(line[slice], 0), 4'd1, 8'd0, OP_READ));
      end
      for (int slice = 0; slice < slice_count; slice++) begin
        wait_fill_accepted(line[slice], accepted);
      end
      @(negedge clk);
      base = cycle + 10;
      for (int slice = 0; slice < slice_count; slice++) begin
        release_fill(line[slice], base + 3 * slice + 12, 0, 1);
      end
      until_cycle(base + step - 4);
      for (int delay = 0; delay < 3 * SLICES; delay++) begin
        for (int slice = 0; slice < slice_count; slice++) begin
          if (delay == 3 * slice) begin
            offer(slice, make_record(make_page(line[slice], 1), 4'd0, 8'd0, OP_CLEAR));
            offer(slice, make_record(make_page(line[slice], 5), 4'd0, 8'd0, OP_CLEAR));
            offer(slice, make_record(make_page(line[slice], 3), 4'd2, 8'd0, OP_READ));
            offer(slice, make_record(make_page(line[slice], 7), 4'd2, 8'd0, OP_READ));
          end
        end
        @(negedge clk);
      end
      wait_heads_idle();
      wait_quiet(30);
    end
    check_phase_pages("merge window", phase_pages);
    $display("cycle %0d: merge window done", cycle);
  endtask

  // Slice 4's own hint queue fills all eight slots only when the record hold lets a record pass S0 in
  // each of five cycles and the completion engine starts two merge hints in the last two of them. One
  // hint credit ends the hold, and the release of a pending line's fill is swept against it. Each round
  // starts with a core reset, and the hints passed through the queue beforehand put its oldest hint in
  // each slot in turn.
  task automatic review_hint_queue_full();
    logic [32:0] valid_line [2];
    logic [32:0] line;
    logic [35:0] page;
    logic [35:0] touched [$];
    logic [3:0] host;
    longint base;
    int slice;
    int rounds;
    slice = 4;
    valid_line[0] = fresh_line(slice, 44);
    valid_line[1] = fresh_line(slice, 45);
    line = fresh_line(slice, 46);
    for (int offset = 0; offset < 8; offset++) begin
      touched.push_back(make_page(valid_line[0], offset));
      touched.push_back(make_page(valid_line[1], offset));
      touched.push_back(make_page(line, offset));
    end
    // Judge the table first, since the rounds' core resets drop what the slices hold
    wait_quiet(100);
    flush_table("before the hint queue rounds");
    wait_quiet(100);
    compare_table();
    rounds = 0;
    for (int shift = -5; shift <= 1; shift++) begin
      $display("cycle %0d: full hint queue, fill released %0d cycles from the credit", cycle, shift);
      for (int passed = 0; passed < 8; passed++) begin
        core_reset_pulse();
        clocks(10);

        // two valid lines, and a pending line whose pages 0 and 1 owe merge hints
        round_trip = 24;
        fill_hold[line] = NEVER;
        @(negedge clk);
        offer(slice, make_record(make_page(valid_line[0], 0), 4'd1, 8'd0, OP_READ));
        offer(slice, make_record(make_page(valid_line[1], 0), 4'd1, 8'd0, OP_READ));
        offer(slice, make_record(make_page(line, 0), 4'd2, 8'd0, OP_READ));
        offer(slice, make_record(make_page(line, 1), 4'd2, 8'd0, OP_READ));
        clocks(100);
        round_trip = ROUND_TRIP;

        // fill the spine queue and the port buffer with four hints
        hint_hold_low = 1;
        for (int offset = 1; offset < 5; offset++) begin
          offer(slice, make_record(make_page(valid_line[0], offset), 4'd1, 8'd0, OP_READ));
          clocks(12);
        end

        // pass hints through the slice's queue one at a time
        for (int count = 0; count < passed; count++) begin
          page = make_page(valid_line[0], (5 + count) % 8);
          host = (count < 3) ? 4'd1 : 4'd2;
          offer(slice, make_record(page, host, 8'd0, OP_READ));
          clocks(12);
          pulse_hint_ready();
          clocks(12);
        end

        // two hints stay in the queue and hold S0, while five records wait behind it
        offer(slice, make_record(make_page(valid_line[1], 6), 4'd1, 8'd0, OP_READ));
        clocks(12);
        offer(slice, make_record(make_page(valid_line[1], 7), 4'd1, 8'd0, OP_READ));
        clocks(12);
        for (int offset = 1; offset < 6; offset++) begin
          offer(slice, make_record(make_page(valid_line[1], offset), 4'd1, 8'd0, OP_READ));
        end
        clocks(12);

        // one credit returns while the merge hints start
        base = cycle + 40;
        release_fill(line, base + shift, 0, 1);
        until_cycle(base);
        pulse_hint_ready();
        clocks(40);
        hint_hold_low = 0;
        wait_heads_idle();
        wait_quiet(30);
        foreach (touched[index]) begin
          if (pages.exists(touched[index]) && pages[touched[index]].hinted_class != pages[touched[index]].class_now()) begin
            fail($sformatf("hint queue round with fill shift %0d after %0d passed hints: page %09h ends in class %0d, but its hints end in class %0d",
                           shift, passed, touched[index], pages[touched[index]].class_now(),
                           pages[touched[index]].hinted_class));
          end
        end
        rounds++;
      end
    end
    $display("cycle %0d: full hint queue done, %0d rounds", cycle, rounds);
  endtask

  // let exactly one hint leave the hint port
  task automatic pulse_hint_ready();
    @(negedge clk);
    hint_hold_low = 0;
    @(negedge clk);
    hint_hold_low = 1;
  endtask

  task automatic test_review();
    initial_pattern = PATTERN_COLD;
    watchdog_cycles = 60000;
    review_r1();
    review_r2_r3();
    review_r4();
    review_r15();
    review_r17_r18();
    review_r8();
    review_entry_forwarding();
    review_merge_window();
    review_set_ways();
    review_hint_queue_full();
  endtask

  // cases of the second design review
  task automatic review_c1();
    logic [32:0] line;
    logic [35:0] page;
    longint accepted;
    longint base;
    int slice;
    for (int step = 0; step < 16; step++) begin
      slice = step % SLICES;
      line = fresh_line(slice, 20 + step / 8);
      page = make_page(line, 2);
      preload[page] = slot_entry(4'd6, 7, 4'd0, 0, 4'd0, 0, 4'd0, 0);
      fill_hold[line] = NEVER;
      @(negedge clk);
      offer(slice, make_record(make_page(line, 0), 4'd1, 8'd0, OP_READ));
      wait_fill_accepted(line, accepted);
      base = cycle + 10;
      release_fill(line, base + 12);
      until_cycle(base + step - 1);
      offer(slice, make_record(page, 4'd3, 8'd0, OP_READ));
      offer(slice, make_record(make_page(line, 5), 4'd4, 8'd0, OP_READ));
      offer(slice, make_record(make_page(line, 6), 4'd5, 8'd0, OP_READ));
      offer(slice, make_record(page, 4'd3, 8'd0, OP_WRITE));
      wait_heads_idle();
      wait_quiet(30);
    end
    $display("cycle %0d: C1 done", cycle);
  endtask

  task automatic review_c2(bit with_flush);
    logic [32:0] first;
    logic [32:0] second;
    logic [32:0] third;
    longint accepted;
    longint base;
    int slice;
    int set;
    logic [1:0] response;
    for (int step = 0; step < (with_flush ? 6 : 12); step++) begin
      slice = step % SLICES;
      set = 40 + step / 8 + (with_flush ? 4 : 0);
      first = fresh_line(slice, set);
      second = fresh_line(slice, set);
      third = fresh_line(slice, set);
      offer(slice, make_record(make_page(first, 0), 4'd1, 8'd0, OP_READ));
      wait_heads_idle();
      wait_quiet(30);
      fill_hold[second] = NEVER;
      @(negedge clk);
      offer(slice, make_record(make_page(second, 0), 4'd2, 8'd0, OP_READ));
      wait_fill_accepted(second, accepted);
      base = cycle + 10;
      release_fill(second, base + 12);
      if (with_flush) begin
        until_cycle(base + 2 * step);
        side_done = 0;
        fork
          begin
            axi_write(REG_CONTROL, 32'd1, 4'hF, response);
            side_done = 1;
          end
        join_none
      end
      until_cycle(base + step - 1);
      offer(slice, make_record(make_page(first, 1), 4'd3, 8'd0, OP_READ));
      offer(slice, make_record(make_page(third, 0), 4'd4, 8'd0, OP_READ));
      offer(slice, make_record(make_page(second, 0), 4'd5, 8'd0, OP_WRITE));
      wait_heads_idle();
      wait_quiet(30);
      if (with_flush) begin
        wait_side_done();
        flush_table("C2 window flush finished");
      end
    end
    $display("cycle %0d: C2 done%s", cycle, with_flush ? " with flushes" : "");
  endtask

  task automatic review_c4();
    logic [32:0] warm;
    logic [32:0] line;
    logic [35:0] page;
    longint accepted;
    longint base;
    int slice;
    for (int step = 0; step < 8; step++) begin
      slice = step % SLICES;
      warm = fresh_line(slice, 50 + step / 8);
      for (int offset = 0; offset < 8; offset++) begin
        offer(slice, make_record(make_page(warm, offset), 4'd1, 8'd0, OP_READ));
      end
      wait_heads_idle();
      wait_quiet(30);
      line = fresh_line(slice, 52 + step / 8);
      page = make_page(line, 0);
      preload[page] = slot_entry(4'd7, 3, 4'd0, 0, 4'd0, 0, 4'd0, 0);
      fill_hold[line] = NEVER;
      @(negedge clk);
      offer(slice, make_record(page, 4'd2, 8'd0, OP_READ));
      wait_fill_accepted(line, accepted);
      base = cycle + 10;
      until_cycle(base);
      hint_hold_low = 1;
      for (int offset = 0; offset < step % 7; offset++) begin
        offer(slice, make_record(make_page(warm, offset), 4'd2, 8'd0, OP_READ));
      end
      release_fill(line, base + 8 + step);
      until_cycle(base + 14);
      offer(slice, make_record(page, 4'd0, 8'd0, OP_CLEAR));
      offer(slice, make_record(page, 4'd9, 8'd0, OP_READ));
      until_cycle(base + 60);
      hint_hold_low = 0;
      wait_heads_idle();
      wait_quiet(30);
      if (pages[page].hinted_class != pages[page].class_now()) begin
        fail($sformatf("C4: page %09h hints end in class %0d, the page is in class %0d", page,
                       pages[page].hinted_class, pages[page].class_now()));
      end
    end
    $display("cycle %0d: C4 done", cycle);
  endtask

  task automatic review_c5();
    logic [32:0] line;
    logic [35:0] page [6];
    logic [63:0] delta [6];
    logic [63:0] merged;
    logic [63:0] entry;
    line = fresh_line(1, 60);
    for (int offset = 0; offset < 6; offset++) begin
      page[offset] = make_page(line, offset);
      delta[offset] = 64'd0;
    end
    preload[page[0]] = slot_entry(4'd1, 2047, 4'd2, 5, 4'd3, 5, 4'd4, 5);
    preload[page[1]] = slot_entry(4'd2, 1, 4'd3, 1, 4'd4, 1, 4'd5, 1);
    preload[page[2]] = slot_entry(4'd1, 3, 4'd0, 0, 4'd0, 0, 4'd0, 0);
    preload[page[4]] = slot_entry(4'd1, 2000, 4'd2, 1, 4'd3, 1, 4'd4, 1);
    preload[page[5]] = slot_entry(4'd1, 2047, 4'd0, 0, 4'd0, 0, 4'd0, 0);
    fill_hold[line] = NEVER;
    @(negedge clk);
    for (int count = 0; count < 13; count++) begin
      c5_offer(1, page[0], count < 10 ? 4'd1 : 4'd5, delta[0]);
    end
    for (int count = 0; count < 2100; count++) begin
      c5_offer(1, page[1], 4'd1, delta[1]);
      c5_offer(2, page[3], 4'd7, delta[3]);
    end
    for (int host = 8; host < 12; host++) begin
      c5_offer(2, page[3], 4'(host), delta[3]);
    end
    for (int host = 2; host < 7; host++) begin
      c5_offer(3, page[2], 4'(host), delta[2]);
    end
    for (int count = 0; count < 101; count++) begin
      c5_offer(4, page[4], count == 50 ? 4'd5 : 4'd1, delta[4]);
    end
    for (int count = 0; count < 104; count++) begin
      c5_offer(5, page[5], count < 100 ? 4'd1 : 4'(count - 98), delta[5]);
    end
    wait_heads_idle();
    clocks(100);
    release_fill(line, cycle + 5);
    wait_quiet(40);
    flush_table("C5 results");
    wait_quiet(40);

    // every record is in the delta before the fill returns, so the merge rules give the entry exactly
    for (int offset = 0; offset < 6; offset++) begin
      entry = table_entry(page[offset]);
      merged = entry_merge(delta[offset], initial_entry(page[offset]));
      $display("C5 page %0d: table %s, merge rules %s, bounds %s, one by one %s", offset, entry_text(entry),
               entry_text(merged), pages[page[offset]].expected_text(), entry_text(pages[page[offset]].one_by_one));
      if (entry != merged) begin
        fail($sformatf("C5 page %09h: table holds %s, merging delta %s into %s gives %s", page[offset],
                       entry_text(entry), entry_text(delta[offset]), entry_text(initial_entry(page[offset])),
                       entry_text(merged)));
      end
    end
    $display("cycle %0d: C5 done", cycle);
  endtask

  function automatic void c5_offer(int head, logic [35:0] page, logic [3:0] host, inout logic [63:0] delta);
    offer(head, make_record(page, host, 8'd0, OP_READ));
    delta = entry_update(delta, host);
  endfunction

  // counterexamples of the protocol models, replayed with a sweep of the record timing
  task automatic review_model_cases();
    logic [32:0] lines [3];
    logic [32:0] warm;
    longint accepted;
    longint base;
    int slice;

    // C1: A misses, B and C are pending hits on the same page, beat 1 returns before beat 0
    for (int step = 0; step < 12; step++) begin
      slice = step % SLICES;
      lines[0] = fresh_line(slice, 24 + step / 8);
      fill_hold[lines[0]] = NEVER;
      @(negedge clk);
      offer(slice, make_record(make_page(lines[0], 0), 4'd1, 8'd0, OP_READ));
      wait_fill_accepted(lines[0], accepted);
      base = cycle + 10;
      release_fill(lines[0], base + 8, 1, 1);
      until_cycle(base + step - 2);
      offer(slice, make_record(make_page(lines[0], 0), 4'd0, 8'd0, OP_READ));
      offer(slice, make_record(make_page(lines[0], 1), 4'd2, 8'd0, OP_READ));
      offer(slice, make_record(make_page(lines[0], 0), 4'd0, 8'd0, OP_WRITE));
      wait_heads_idle();
      wait_quiet(30);
    end

    // C2: two misses fill both ways of a set with hints held, a third waits, a hit makes one way the LRU one
    for (int step = 0; step < 8; step++) begin
      slice = step % SLICES;
      warm = fresh_line(slice, 26);
      for (int index = 0; index < 3; index++) begin
        lines[index] = fresh_line(slice, 27);
      end
      for (int offset = 0; offset < 8; offset++) begin
        offer(slice, make_record(make_page(warm, offset), 4'd1, 8'd0, OP_READ));
      end
      wait_heads_idle();
      wait_quiet(30);
      fill_hold[lines[0]] = NEVER;
      fill_hold[lines[1]] = NEVER;
      @(negedge clk);
      hint_hold_low = 1;
      for (int offset = 0; offset < 6; offset++) begin
        offer(slice, make_record(make_page(warm, offset), 4'd2, 8'd0, OP_READ));
      end
      offer(slice, make_record(make_page(lines[0], 0), 4'd1, 8'd0, OP_READ));
      offer(slice, make_record(make_page(lines[1], 0), 4'd0, 8'd0, OP_READ));
      offer(slice, make_record(make_page(lines[2], 0), 4'd0, 8'd0, OP_READ));
      wait_fill_accepted(lines[0], accepted);
      wait_fill_accepted(lines[1], accepted);
      base = cycle + 10;
      release_fill(lines[0], base, 0, 2);
      release_fill(lines[1], base + 1, 0, 2);
      until_cycle(base + 3 + step / 2);
      offer(slice, make_record(make_page(lines[0], 1), 4'd1, 8'd0, OP_READ));
      until_cycle(base + 6 + step);
      hint_hold_low = 0;
      offer(slice, make_record(make_page(lines[1], 0), 4'd0, 8'd0, OP_WRITE));
      offer(slice, make_record(make_page(lines[1], 4), 4'd1, 8'd0, OP_WRITE));
      wait_heads_idle();
      wait_quiet(30);
      if (step % 4 == 3) begin
        flush_table("C2 model case");
      end
    end

    // C4: a merge hint owed while later records move the page on
    for (int step = 0; step < 8; step++) begin
      slice = step % SLICES;
      lines[0] = fresh_line(slice, 28);
      fill_hold[lines[0]] = NEVER;
      @(negedge clk);
      offer(slice, make_record(make_page(lines[0], 0), 4'd1, 8'd0, OP_READ));
      wait_fill_accepted(lines[0], accepted);
      base = cycle + 10;
      release_fill(lines[0], base + 8, 1, 1);
      until_cycle(base + step);
      offer(slice, make_record(make_page(lines[0], 0), 4'd0, 8'd0, OP_READ));
      offer(slice, make_record(make_page(lines[0], 0), 4'd0, 8'd0, OP_READ));
      wait_heads_idle();
      wait_quiet(30);
    end

    // a bypass on line and page alone: a hit, an eviction of its line and a refetch in a row
    for (int step = 0; step < 4; step++) begin
      slice = 2 * step + 1;
      for (int index = 0; index < 3; index++) begin
        lines[index] = fresh_line(slice, 29);
      end
      offer(slice, make_record(make_page(lines[0], 0), 4'd0, 8'd0, OP_READ));
      offer(slice, make_record(make_page(lines[1], 0), 4'd0, 8'd0, OP_READ));
      wait_heads_idle();
      wait_quiet(30);
      @(negedge clk);
      offer(slice, make_record(make_page(lines[0], 0), 4'd0, 8'd0, OP_READ));
      offer(slice, make_record(make_page(lines[1], 0), 4'd1, 8'd0, OP_READ));
      for (int count = 0; count < step; count++) begin
        offer(slice, make_record(make_page(lines[1], 1), 4'd1, 8'd0, OP_READ));
      end
      offer(slice, make_record(make_page(lines[2], 0), 4'd0, 8'd0, OP_READ));
      offer(slice, make_record(make_page(lines[0], 0), 4'd1, 8'd0, OP_READ));
      wait_heads_idle();
      wait_quiet(30);
    end
    $display("cycle %0d: protocol model cases done", cycle);
  endtask

  // A record R on page 7 is swept across the completion of its line in slice 6, and page 0 owes the
  // line's first merge hint. When that hint leaves later than in a round without R, the engine waited
  // for R, so R was a pending hit, and the visits may begin only once R has left S5. Counted from R's
  // transfer at its head port, R leaves S5 at edge 9, and the merge hint then passes the slice's hint
  // register, the spine queue and the port register, so it is transferred at edge 13 at the earliest.
  task automatic review_drain_before_visits();
    localparam int EARLIEST_HINT_EDGE = 13;
    logic [32:0] line;
    logic [35:0] first_page;
    logic [35:0] last_page;
    longint accepted;
    longint base;
    longint unhindered;
    longint hint_edge;
    longint record_edge;
    int waited;
    int slice;
    slice = 6;
    unhindered = 0;
    waited = 0;
    for (int step = -1; step < 24; step++) begin
      line = fresh_line(slice, 36 + (step + 1) % 8);
      first_page = make_page(line, 0);
      last_page = make_page(line, 7);
      fill_hold[line] = NEVER;
      @(negedge clk);
      offer(slice, make_record(first_page, 4'd1, 8'd0, OP_READ));
      wait_fill_accepted(line, accepted);
      base = cycle + 10;
      release_fill(line, base + 12, 0, 1);
      if (step >= 0) begin
        until_cycle(base + 6 + step);
        offer(slice, make_record(last_page, 4'd2, 8'd0, OP_READ));
      end
      wait_heads_idle();
      wait_quiet(30);
      if (pages[first_page].hints != 1) begin
        fail($sformatf("drain round %0d: page %09h gave %0d hints, expected its merge hint", step, first_page,
                       pages[first_page].hints));
        continue;
      end
      hint_edge = pages[first_page].last_hint_cycle - base;
      if (step < 0) begin
        unhindered = hint_edge;
        continue;
      end
      record_edge = pages[last_page].last_record_cycle - base;
      $display("cycle %0d: drain round %0d, record at edge %0d, merge hint at edge %0d, %0d without the record",
               cycle, step, record_edge, hint_edge, unhindered);
      if (hint_edge > unhindered) begin
        waited++;
        if (hint_edge < record_edge + EARLIEST_HINT_EDGE) begin
          fail($sformatf("drain round %0d: the merge hint of page %09h waited for the pending hit on page %09h, but left %0d cycles after that record, before it could have left S5 and passed the hint path",
                         step, first_page, last_page, hint_edge - record_edge));
        end
      end
    end
    $display("cycle %0d: drain before visits done, %0d of 24 merge hints waited for the pending hit", cycle, waited);
    if (waited == 0) begin
      fail("drain rounds: no merge hint waited for the pending hit, so the sweep missed the completion");
    end
  endtask

  task automatic test_review2();
    initial_pattern = PATTERN_COLD;
    watchdog_cycles = 40000;
    review_c1();
    review_c2(0);
    review_c2(1);
    review_c4();
    review_c5();
    review_model_cases();
    review_drain_before_visits();
  endtask

  // class changes on every record: the hint port limits the record rate
  task automatic hint_stress();
    logic [35:0] page [SLICES];
    real hint_rate;
    for (int slice = 0; slice < slice_count; slice++) begin
      page[slice] = make_page(fresh_line(slice, 3), 0);
      offer(slice, make_record(page[slice], 4'd1, 8'd0, OP_READ));
    end
    wait_heads_idle();
    wait_quiet(40);
    for (int count = 0; count < 300; count++) begin
      for (int slice = 0; slice < slice_count; slice++) begin
        offer(slice, make_record(page[slice], 4'd1, 8'd0, count % 2 == 0 ? OP_CLEAR : OP_READ));
      end
    end
    clocks(200);
    window_open();
    clocks(1000);
    hint_rate = real'(hint_total_seen - window_start_hints) / real'(cycle - window_start_cycle);
    $display("FIGURE stress_hints_per_cycle %0.4f", hint_rate);
    $display("FIGURE stress_records_per_cycle %0.4f", window_lowest_rate());
    if (hint_rate > 1.0 || hint_rate < 0.9) begin
      fail($sformatf("%0.3f hints per cycle while every record changes a class, expected the port's full rate",
                     hint_rate));
    end
    wait_heads_idle();
  endtask

  // port behaviour, registers and counters
  task automatic test_ports();
    logic [31:0] value;
    logic [31:0] previous;
    logic [1:0] response;
    logic [11:0] unmapped [7];
    logic [11:0] read_only [10];
    longint beats_before;
    longint reads_before;
    bit status_busy_seen;
    logic [32:0] line;
    initial_pattern = PATTERN_MIXED;
    watchdog_cycles = 40000;

    // check identity and reset values
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CONTROL, 32'd0, "CONTROL after reset");
    expect_read(REG_STATUS, 32'd0, "STATUS after reset");
    for (int word = 0; word < 8; word++) begin
      expect_read(REG_TENANT_ENABLE + 12'(4 * word), 32'hFFFF_FFFF, "TENANT_ENABLE after reset");
    end

    // hold back the table and hint ports
    traffic_profile(4, 6, 16);
    traffic_clear_one_in = 32;
    traffic_foreign_one_in = 3;
    request_stretches = 1;
    hint_ready_percent = 70;
    for (int head = 0; head < head_count; head++) begin
      head_gap_percent[head] = 20;
    end
    offer_random(200);
    $display("cycle %0d: traffic under backpressure", cycle);
    wait_heads_idle();
    restore_ports();
    wait_quiet(60);
    check_counters("after backpressure");

    // drop records of disabled tenants and op 3
    write_tenant_word(0, 32'hFFFF_FF00);
    write_tenant_word(5, 32'h0000_0000);
    write_tenant_word(2, 32'h0000_0000, 4'b0101);
    expect_read(REG_TENANT_ENABLE + 12'h8, 32'hFF00_FF00, "TENANT_ENABLE byte lanes");
    traffic_tenants = 256;
    traffic_drop_one_in = 10;
    offer_random(100);
    wait_heads_idle();
    wait_quiet(60);
    check_counters("after tenant drops");
    traffic_tenants = 1;
    traffic_drop_one_in = 0;
    write_tenant_word(0, 32'hFFFF_FFFF);
    write_tenant_word(5, 32'hFFFF_FFFF);
    write_tenant_word(2, 32'hFFFF_FFFF);

    // check address decode and read-only registers
    unmapped = '{12'h00C, 12'h02C, 12'h030, 12'h0FC, 12'h120, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      axi_read(unmapped[index], value, response);
      if (response != RESP_SLVERR) begin
        fail($sformatf("read of unmapped %03h answered %b", unmapped[index], response));
      end
      expect_write(unmapped[index], 32'h5A5A_5A5A, 4'hF, RESP_SLVERR, "unmapped", index % 3);
    end
    read_only = '{REG_ID, REG_STATUS, REG_RECORDS, REG_DROPPED_OP, REG_DROPPED_TENANT, REG_MISSES, REG_WRITEBACKS,
                  REG_HINTS, REG_STALE_RESPONSES, REG_ID};
    axi_response_delay = 3;
    foreach (read_only[index]) begin
      axi_read(read_only[index], previous, response);
      expect_write(read_only[index], 32'hA5A5_0F0F, 4'hF, RESP_SLVERR, "read-only register", index % 3);
      expect_read(read_only[index], previous, "read-only register after a write");
    end
    axi_response_delay = 0;

    // check low address bits, empty strobes and reserved bits
    expect_error_read(12'h002, "ID at an unaligned address");
    expect_write(REG_TENANT_ENABLE + 12'hC, 32'h0F0F_0F0F, 4'hF, RESP_OKAY, "TENANT_ENABLE[3]");
    tenant_word_written(3, 32'h0F0F_0F0F, 4'hF);
    expect_write(12'h10E, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "TENANT_ENABLE[3] at an unaligned address");
    expect_read(REG_TENANT_ENABLE + 12'hC, 32'h0F0F_0F0F, "TENANT_ENABLE[3] after an unaligned write");
    expect_error_read(12'h10D, "TENANT_ENABLE[3] at an unaligned address");
    expect_write(REG_TENANT_ENABLE + 12'hC, 32'h0000_0000, 4'b0000, RESP_OKAY, "write without byte lanes");
    expect_read(REG_TENANT_ENABLE + 12'hC, 32'h0F0F_0F0F, "TENANT_ENABLE[3] after a write without byte lanes");
    write_tenant_word(3, 32'hFFFF_FFFF);
    expect_write(REG_CONTROL, 32'hFFFF_FFFE, 4'hF, RESP_OKAY, "CONTROL reserved bits");
    expect_read(REG_CONTROL, 32'd0, "CONTROL reserved bits");

    // start flushes through CONTROL
    offer_random(16);
    wait_heads_idle();
    wait_quiet(60);
    beats_before = table_write_beats;
    expect_write(REG_CONTROL, 32'd0, 4'hF, RESP_OKAY, "CONTROL write of 0");
    expect_write(REG_CONTROL, 32'd1, 4'b1110, RESP_OKAY, "CONTROL write without lane 0");
    clocks(300);
    expect_read(REG_CONTROL, 32'd0, "CONTROL after writes that start nothing");
    if (table_write_beats != beats_before) begin
      fail("a CONTROL write of 0 or without lane 0 wrote lines back");
    end
    request_stretches = 1;
    expect_write(REG_CONTROL, 32'd1, 4'hF, RESP_OKAY, "CONTROL flush");
    status_busy_seen = 0;
    for (int poll = 0; poll < 4000; poll++) begin
      axi_read(REG_STATUS, value, response);
      if (value[0]) begin
        status_busy_seen = 1;
      end
      axi_read(REG_CONTROL, value, response);
      if (!value[0]) begin
        break;
      end
    end
    request_stretches = 0;
    expect_read(REG_CONTROL, 32'd0, "CONTROL after the flush");
    expect_read(REG_STATUS, 32'd0, "STATUS after the flush");
    if (!status_busy_seen) begin
      fail("STATUS never showed the flush busy");
    end
    wait_quiet(60);

    // check that the flush left no line cached
    line = working[0][0];
    reads_before = line_reads.exists(line) ? line_reads[line] : 0;
    offer(0, make_record(make_page(line, 0), page_owner(make_page(line, 0)), 8'd0, OP_READ));
    wait_heads_idle();
    wait_quiet(40);
    if ((line_reads.exists(line) ? line_reads[line] : 0) != reads_before + 1) begin
      fail($sformatf("line %09h was not fetched again after the flush", line));
    end
    check_counters("after the flush");
    hint_stress();
  endtask

  // core reset alone
  task automatic check_write_across_reset(int word, logic [31:0] data, logic [1:0] response);
    logic [31:0] value;
    logic [1:0] read_response;
    bit taken_after;
    taken_after = axi_address_cycle >= core_release_cycle && axi_data_cycle >= core_release_cycle;
    axi_read(REG_TENANT_ENABLE + 12'(4 * word), value, read_response);
    $display("cycle %0d: write around the core reset taken at cycles %0d and %0d, reset ended at %0d, answered %b, register %08h",
             cycle, axi_address_cycle, axi_data_cycle, core_release_cycle, response, value);
    if (taken_after) begin
      if (response != RESP_OKAY || value != data) begin
        fail($sformatf("write taken after the core reset answered %b and left %08h", response, value));
      end
      tenant_word_written(word, data, 4'hF);
    end else begin
      if (response != RESP_OKAY && response != RESP_SLVERR) begin
        fail($sformatf("write taken in the core reset ended with %b", response));
      end
      if (value != 32'hFFFF_FFFF) begin
        fail($sformatf("write taken in the core reset left %08h, not the reset value", value));
      end
    end
  endtask

  // Kinds 0 to 2 are writes in the channel orders of axi_write, kind 3 is a read, and kind 4 a write and a
  // read offered together. A negative offset offers the access that many cycles after rst_n falls.
  task automatic core_reset_sweep();
    logic [31:0] stored;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] write_answer;
    logic [1:0] read_answer;
    bit writing;
    bit reading;
    bit read_done;
    int errors_seen;
    int okays_seen;
    longint start;
    longint read_taken;
    longint write_first;
    int late_answers;
    for (int kind = 0; kind < 5; kind++) begin
      writing = kind != 3;
      reading = kind >= 3;
      errors_seen = 0;
      okays_seen = 0;
      late_answers = 0;
      for (int offset = -12; offset <= 10; offset++) begin
        stored = 32'h3C00_0000 + 32'(256 * kind + offset + 16);
        data = 32'h0F0F_0000 + 32'(256 * kind + offset + 16);
        if (reading) begin
          write_tenant_word(6, stored);
        end

        // offer the access and reset the core around it
        side_done = !writing;
        read_done = !reading;
        fork
          begin
            if (writing) begin
              if (offset < 0) begin
                clocks(-offset);
              end
              axi_write(REG_TENANT_ENABLE + 12'h14, data, 4'hF, write_answer, kind % 3);
              side_done = 1;
            end
          end
          begin
            if (reading) begin
              if (offset < 0) begin
                clocks(-offset);
              end
              axi_read(REG_TENANT_ENABLE + 12'h18, value, read_answer);
              read_done = 1;
            end
          end
        join_none
        if (offset > 0) begin
          clocks(offset);
        end
        core_reset_pulse();
        start = cycle;
        while (!side_done || !read_done) begin
          @(negedge clk);
          if (cycle - start > 2000) begin
            fail($sformatf("access of kind %0d at offset %0d never ended", kind, offset));
            break;
          end
        end
        read_taken = axi_read_cycle;
        write_first = (axi_address_cycle < axi_data_cycle) ? axi_address_cycle : axi_data_cycle;

        // An access with a handshake before the reset ended and its answer after it was interrupted by it.
        if (writing && write_first < core_release_cycle && axi_write_answer_cycle > core_release_cycle) begin
          late_answers++;
          if (write_answer != RESP_SLVERR) begin
            fail($sformatf("write taken at cycle %0d in the core reset and answered at %0d after it got %b",
                           write_first, axi_write_answer_cycle, write_answer));
          end
        end
        if (reading && read_taken < core_release_cycle && axi_read_answer_cycle > core_release_cycle) begin
          late_answers++;
          if (read_answer != RESP_SLVERR) begin
            fail($sformatf("read taken at cycle %0d in the core reset and answered at %0d after it got %b",
                           read_taken, axi_read_answer_cycle, read_answer));
          end
        end

        // judge the answers against the reset values
        if (writing) begin
          if (write_answer == RESP_SLVERR) begin
            errors_seen++;
          end else begin
            okays_seen++;
          end
          check_write_across_reset(5, data, write_answer);
        end
        if (reading) begin
          if (read_answer == RESP_SLVERR) begin
            errors_seen++;
          end else begin
            okays_seen++;
          end
          if (read_taken >= core_release_cycle) begin
            if (read_answer != RESP_OKAY || value != 32'hFFFF_FFFF) begin
              fail($sformatf("read taken after the core reset answered %b with %08h", read_answer, value));
            end
          end else if (read_answer == RESP_OKAY && value != stored && value != 32'hFFFF_FFFF) begin
            fail($sformatf("read taken around the core reset gave %08h, neither %08h nor the reset value", value,
                           stored));
          end else if (read_answer != RESP_OKAY && read_answer != RESP_SLVERR) begin
            fail($sformatf("read taken around the core reset ended with %b", read_answer));
          end
          expect_read(REG_TENANT_ENABLE + 12'h18, 32'hFFFF_FFFF, "TENANT_ENABLE[6] after the core reset");
        end
      end
      $display("cycle %0d: core reset swept across accesses of kind %0d: %0d SLVERR, %0d OKAY, %0d answered after the reset",
               cycle, kind, errors_seen, okays_seen, late_answers);
      if (errors_seen == 0 || okays_seen == 0) begin
        fail($sformatf("accesses of kind %0d around a core reset gave %0d SLVERR and %0d OKAY, expected both",
                       kind, errors_seen, okays_seen));
      end
    end
    write_tenant_word(5, 32'hFFFF_FFFF);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] held_response;
    response_beat beat;
    initial_pattern = PATTERN_MIXED;
    watchdog_cycles = 40000;
    traffic_profile(4, 6, 16);
    traffic_clear_one_in = 32;
    request_ready_percent = 90;
    hint_ready_percent = 90;

    // reset in mid-traffic, with AXI writes early and late in the reset
    for (int round = 0; round < 2; round++) begin
      offer_random(100);
      clocks(300);
      held_response = 2'b11;
      side_done = 0;
      fork
        begin
          clocks(round == 0 ? 2 : 14);
          axi_write(REG_TENANT_ENABLE + 12'(4 + 8 * round), 32'h1234_5678, 4'hF, held_response);
          side_done = 1;
        end
      join_none
      core_reset_pulse();
      axi_read(REG_ID, value, response);
      if (response != RESP_OKAY || value != ID_VALUE) begin
        fail($sformatf("ID read in the first cycle after the core reset: %b, %08h", response, value));
      end
      wait_side_done();
      check_write_across_reset(1 + 2 * round, 32'h1234_5678, held_response);
      wait_heads_idle();
      restore_ports();
      wait_quiet(60);
      check_counters("after a core reset in mid-traffic");
      write_tenant_word(1 + 2 * round, 32'hFFFF_FFFF);
      request_ready_percent = 90;
      hint_ready_percent = 90;
    end

    // inject stale and repeated responses after a reset
    heads_hold = 1;
    core_reset_pulse();
    beat = new;
    beat.tag = 7'h35;
    beat.beat = 1'b0;
    beat.data = {8{32'h0BAD_F00D}};
    beat.stale = 1;
    stale_beats.push_back(beat);
    stale_expected++;
    clocks(40);
    heads_hold = 0;
    duplicate_next_beat = 1;
    offer_random(60);
    wait_heads_idle();
    wait_quiet(60);
    if (duplicate_next_beat) begin
      fail("no fill response to repeat");
    end
    check_counters("after stale responses");

    // reset between the two beats of a writeback
    offer_random(150);
    stop_after_first_write_beat = 1;
    first_write_beat_seen = 0;
    for (int wait_cycles = 0; wait_cycles < 8000 && !first_write_beat_seen; wait_cycles++) begin
      @(negedge clk);
    end
    if (!first_write_beat_seen) begin
      fail("no writeback to interrupt");
    end
    $display("cycle %0d: first beat of a writeback taken, second held", cycle);
    clocks(3);
    core_reset_pulse();
    request_hold_low = 0;
    wait_heads_idle();
    wait_quiet(60);
    check_counters("after the reset between writeback beats");
    offer_random(50);
    wait_heads_idle();
    wait_quiet(60);

    // reset the core in each cycle of an AXI access
    $display("cycle %0d: core resets across AXI accesses", cycle);
    core_reset_sweep();
  endtask

  // AXI reset alone
  task automatic axi_traffic(int count);
    logic [31:0] value;
    logic [1:0] response;
    for (int index = 0; index < count && !write_aborted && !read_aborted; index++) begin
      if (index % 2 == 0) begin
        axi_write(REG_TENANT_ENABLE + 12'h18, (index % 4 == 0) ? 32'hFFFF_0000 : 32'h0000_FFFF, 4'hF, response,
                  index % 3);
      end else begin
        axi_read(REG_RECORDS, value, response);
      end
    end
  endtask

  task automatic test_reset_axi();
    logic [31:0] value;
    logic [1:0] response;
    initial_pattern = PATTERN_MIXED;
    watchdog_cycles = 30000;
    traffic_profile(8, 8, 24);
    traffic_tenants = 4;
    write_tenant_word(4, 32'hA5A5_A5A5);
    offer_random(1000);
    for (int round = 0; round < 2; round++) begin
      clocks(300);
      side_done = 0;
      fork
        begin
          axi_traffic(200);
          side_done = 1;
        end
      join_none
      clocks(37 + 4 * round);
      axi_reset_pulse();
      if (!heads_busy()) begin
        fail("core traffic ended before the AXI reset");
      end
      wait_side_done();
      axi_read(REG_ID, value, response);
      if (response != RESP_OKAY || value != ID_VALUE) begin
        fail($sformatf("ID read in the first cycle after the AXI reset: %b, %08h", response, value));
      end
      expect_read(REG_TENANT_ENABLE + 12'h10, 32'hA5A5_A5A5, "TENANT_ENABLE across the AXI reset");
      write_tenant_word(6, 32'hFFFF_FFFF);
      $display("cycle %0d: AXI reset %0d checked", cycle, round);
    end
    wait_heads_idle();
  endtask

  // both resets from a random start, and in each cycle of an AXI write
  // order 0 ends the core reset first, 1 ends both together, 2 ends the AXI reset first
  task automatic both_resets(int order);
    int core_edges;
    int last_edge;
    rst_n <= 1'b0;
    s_axi_aresetn <= 1'b0;
    core_edges = (order == 0) ? CORE_RESET_CYCLES : (order == 1) ? 2 * AXI_RESET_CYCLES : 2 * AXI_RESET_CYCLES + 8;
    last_edge = (core_edges > 2 * AXI_RESET_CYCLES) ? core_edges : 2 * AXI_RESET_CYCLES;
    // 32 clk edges hold 16 s_axi_aclk edges, whatever the phase of the start
    for (int edge_count = 1; edge_count <= last_edge; edge_count++) begin
      @(posedge clk);
      if (edge_count == core_edges) begin
        resync_after_core_reset();
        rst_n <= 1'b1;
      end
      if (edge_count == 2 * AXI_RESET_CYCLES) begin
        s_axi_aresetn <= 1'b1;
        axi_checks = 1;
      end
    end
  endtask

  task automatic test_reset_both();
    logic [31:0] value;
    logic [1:0] response;
    initial_pattern = PATTERN_MIXED;
    watchdog_cycles = 30000;
    traffic_profile(8, 8, 16);
    random_inputs = 1;
    clocks(24);
    random_inputs = 0;
    @(negedge s_axi_aclk);
    axi_abort();
    $display("cycle %0d: both resets from a random start", cycle);
    both_resets(0);
    expect_read(REG_ID, ID_VALUE, "ID after both resets");
    offer_random(20);
    wait_heads_idle();
    wait_quiet(40);
    for (int step = 0; step < 16; step++) begin
      side_done = 0;
      fork
        begin
          axi_write(REG_TENANT_ENABLE + 12'h8, 32'h0F0F_0000 + step, 4'hF, response);
          side_done = 1;
        end
      join_none
      clocks(1 + step);
      $display("cycle %0d: both resets, %0d cycles into an AXI write", cycle, 1 + step);
      both_resets(step % 3);
      wait_side_done();
      expect_read(REG_TENANT_ENABLE + 12'h8, 32'hFFFF_FFFF, "TENANT_ENABLE after both resets");
      expect_read(REG_ID, ID_VALUE, "ID after both resets");
      offer_random(10);
      wait_heads_idle();
      wait_quiet(40);
      check_counters("after both resets");
    end
    offer_random(100);
    wait_heads_idle();
  endtask

  // totals and counts at their limits
  function automatic void limits_preload(logic [32:0] line);
    preload[make_page(line, 0)] = folded_entry(16'h0421, HINT_TOTAL_MAX - 1);
    preload[make_page(line, 1)] = folded_entry(16'h8421, HINT_TOTAL_MAX);
    preload[make_page(line, 2)] = folded_entry(16'h0F00, HINT_TOTAL_MAX + 7);
    preload[make_page(line, 3)] = folded_entry(16'h1111, TOTAL_MAX - 2);
    preload[make_page(line, 4)] = folded_entry(16'h2222, TOTAL_MAX);
    preload[make_page(line, 5)] = slot_entry(4'd1, 2047, 4'd2, 2046, 4'd3, 2000, 4'd4, 1);
    preload[make_page(line, 6)] = slot_entry(4'd5, 2047, 4'd0, 0, 4'd0, 0, 4'd0, 0);
    preload[make_page(line, 7)] = slot_entry(4'd6, 2044, 4'd7, 3, 4'd0, 0, 4'd0, 0);
  endfunction

  // Folded pages take hosts 0 to 3, page 5 a fifth host, and pages 6 and 7 the host of their full count.
  function automatic logic [3:0] limits_host(int offset, int count);
    case (offset)
      5: return 4'd9;
      6: return 4'd5;
      7: return 4'd6;
      default: return 4'(count % 4);
    endcase
  endfunction

  function automatic void limits_records(int head, logic [32:0] line, int rounds);
    for (int count = 0; count < rounds; count++) begin
      for (int offset = 0; offset < 8; offset++) begin
        offer(head, make_record(make_page(line, offset), limits_host(offset, count), 8'd0,
                                (count % 2 == 0) ? OP_READ : OP_WRITE));
      end
    end
  endfunction

  task automatic expect_entry(logic [35:0] page, logic [63:0] expected, string what);
    logic [63:0] entry;
    entry = table_entry(page);
    if (entry != expected) begin
      fail($sformatf("%s: page %09h holds %s, expected %s", what, page, entry_text(entry), entry_text(expected)));
    end
  endtask

  task automatic test_limits();
    logic [32:0] lines [3];
    page_state cleared;
    page_state joined;
    int cleared_hints;
    int joined_hints;
    int head;
    longint accepted;
    initial_pattern = PATTERN_COLD;
    watchdog_cycles = 30000;
    for (int round = 0; round < 3; round++) begin
      head = 3 * round + 1;
      lines[round] = fresh_line(2 * round + 1, 24 + round);
      limits_preload(lines[round]);
      if (round == 2) begin
        fill_hold[lines[round]] = NEVER;
      end
      @(negedge clk);

      // pending hits, merged into totals at the limits
      $display("cycle %0d: limits: pending hits on line %09h", cycle, lines[round]);
      limits_records(head, lines[round], 6);
      if (round == 2) begin
        wait_fill_accepted(lines[round], accepted);
        wait_heads_idle();
        release_fill(lines[round], cycle + 20, 1, 3);
      end
      wait_heads_idle();
      wait_quiet(40);

      // hits on the merged entries
      $display("cycle %0d: limits: hits on line %09h", cycle, lines[round]);
      limits_records(head, lines[round], 4);
      wait_heads_idle();
      wait_quiet(40);

      // a clear of a folded page and a new owner, and a second host on a full count
      cleared = pages[make_page(lines[round], 1)];
      joined = pages[make_page(lines[round], 6)];
      cleared_hints = cleared.hints;
      joined_hints = joined.hints;
      offer(head, make_record(cleared.page, 4'd0, 8'd0, OP_CLEAR));
      offer(head, make_record(cleared.page, 4'd3, 8'd0, OP_READ));
      offer(head, make_record(joined.page, 4'd8, 8'd0, OP_WRITE));
      wait_heads_idle();
      wait_quiet(40);
      if (cleared.hints != cleared_hints + 2 ||
          cleared.last_hint != make_hint(cleared.page, CLASS_COLD, CLASS_OWNED, 4'd3, 1)) begin
        fail($sformatf("limits: cleared folded page %09h gave %0d hints, last %s", cleared.page,
                       cleared.hints - cleared_hints, hint_text(cleared.last_hint)));
      end
      if (joined.hints != joined_hints + 1 ||
          joined.last_hint != make_hint(joined.page, CLASS_OWNED, CLASS_SHARED, 4'd0, COUNT_MAX + 1)) begin
        fail($sformatf("limits: second host on page %09h gave %0d hints, last %s", joined.page,
                       joined.hints - joined_hints, hint_text(joined.last_hint)));
      end
    end

    // check the saturated entries in the table
    flush_table("limits");
    wait_quiet(40);
    for (int round = 0; round < 3; round++) begin
      expect_entry(make_page(lines[round], 3), folded_entry(16'h111F, TOTAL_MAX), "total saturated in a merge");
      expect_entry(make_page(lines[round], 4), folded_entry(16'h222F, TOTAL_MAX), "total held at its limit");
      expect_entry(make_page(lines[round], 5), folded_entry(16'h021E, 2047 + 2046 + 2000 + 1 + 10),
                   "fold of four full slots");
      expect_entry(make_page(lines[round], 6), slot_entry(4'd5, COUNT_MAX, 4'd8, 1, 4'd0, 0, 4'd0, 0),
                   "count held at 2047");
      expect_entry(make_page(lines[round], 7), slot_entry(4'd6, COUNT_MAX, 4'd7, 3, 4'd0, 0, 4'd0, 0),
                   "count saturated in a merge");
    end
    $display("cycle %0d: limits: saturated entries checked", cycle);

    // merge again into the written-back entries
    for (int round = 0; round < 3; round++) begin
      limits_records(3 * round + 1, lines[round], 3);
    end
    wait_heads_idle();
  endtask

  // tenant-enable write against records held in the head port registers
  localparam int HOLD_SLICE = 2;
  localparam int HOLD_HEADS = 4;
  localparam int HOLD_ROUND_TRIP = 1200;
  localparam int HOLD_WRITE_EDGE = 1000;
  localparam int HOLD_LATE_EDGE = 994;
  localparam logic [7:0] HOLD_TENANT = 8'd9;
  localparam logic [31:0] HOLD_ENABLE = 32'hFFFF_FDFF;

  // last transfer at each head port, and the first edge with ready high after it
  longint head_transfer_cycle [HEADS];
  longint head_free_cycle [HEADS];

  initial begin
    for (int head = 0; head < head_count; head++) begin
      head_transfer_cycle[head] = -1;
      head_free_cycle[head] = NEVER;
    end
  end

  always @(posedge clk) begin
    for (int head = 0; head < head_count; head++) begin
      if (head_ready[head] === 1'b1 && head_valid[head]) begin
        head_transfer_cycle[head] = cycle;
        head_free_cycle[head] = NEVER;
      end else if (head_ready[head] === 1'b1 && head_free_cycle[head] == NEVER) begin
        head_free_cycle[head] = cycle;
      end
    end
  end

  function automatic logic [32:0] hold_line(int set);
    logic [32:0] line;
    line = fresh_line(HOLD_SLICE, set);
    if (line_slice(line) != HOLD_SLICE) begin
      fail($sformatf("tenant hold: line %09h hashes to slice %0d, not %0d", line, line_slice(line), HOLD_SLICE));
    end
    return line;
  endfunction

  task automatic test_tenant_hold();
    logic [32:0] read_lines [HEADS];
    logic [32:0] held_lines [HOLD_HEADS];
    logic [32:0] dropped_lines [HEADS];
    logic [32:0] line;
    int writes [HOLD_HEADS];
    int write_total;
    int set;
    longint first;
    longint accepted;
    longint handshake;
    longint entered [HOLD_HEADS];
    initial_pattern = PATTERN_COLD;
    watchdog_cycles = 20000;
    // The slice and its record link take seven writes before the stream stalls, so head 0 sends one
    // more than heads 1 and 2. Head 3 fills its own queue, skid and port registers.
    writes = '{7, 6, 6, 4};
    write_total = 0;
    set = 0;

    // take every pending line of the slice and hold back its fills
    round_trip = HOLD_ROUND_TRIP;
    @(negedge clk);
    for (int head = 0; head < head_count; head++) begin
      read_lines[head] = hold_line(set++);
      offer(head, make_record(make_page(read_lines[head], head), 4'(head), HOLD_TENANT, OP_READ));
    end
    wait_heads_idle();
    first = head_transfer_cycle[0];
    for (int head = 0; head < head_count; head++) begin
      wait_fill_accepted(read_lines[head], accepted);
    end
    round_trip = ROUND_TRIP;
    $display("cycle %0d: tenant hold: eight reads of slice %0d taken at cycle %0d (edge 0 below), fills held for %0d cycles",
             cycle, HOLD_SLICE, first, HOLD_ROUND_TRIP);

    // fill heads 0 to 2 up to their port registers
    for (int head = 0; head < HOLD_HEADS - 1; head++) begin
      for (int count = 0; count < writes[head]; count++) begin
        line = hold_line(set++);
        offer(head, make_record(make_page(line, count), 4'(head), HOLD_TENANT, OP_WRITE));
      end
      held_lines[head] = line;
      write_total += writes[head];
    end

    // fill head 3 just before the write
    until_cycle(first + HOLD_LATE_EDGE);
    for (int count = 0; count < writes[HOLD_HEADS - 1]; count++) begin
      line = hold_line(set++);
      offer(HOLD_HEADS - 1, make_record(make_page(line, count), 4'(HOLD_HEADS - 1), HOLD_TENANT, OP_WRITE));
    end
    held_lines[HOLD_HEADS - 1] = line;
    write_total += writes[HOLD_HEADS - 1];

    // note the edge at which each held record entered
    until_cycle(first + HOLD_WRITE_EDGE);
    for (int head = 0; head < HOLD_HEADS; head++) begin
      entered[head] = head_transfer_cycle[head];
      if (head_queue[head].size() != 0 || head_valid[head]) begin
        fail($sformatf("tenant hold: head %0d still offers records before the write", head));
      end
    end

    // disable tenant 9 while the records wait
    $display("cycle %0d: tenant hold: TENANT_ENABLE[0] write of %08h", cycle, HOLD_ENABLE);
    write_tenant_word(0, HOLD_ENABLE);
    handshake = (axi_address_cycle > axi_data_cycle) ? axi_address_cycle : axi_data_cycle;
    $display("cycle %0d: tenant hold: write address at edge %0d, data at edge %0d, response at edge %0d", cycle,
             axi_address_cycle - first, axi_data_cycle - first, axi_write_answer_cycle - first);

    // check that each record sat in its port register through the handshakes
    for (int head = 0; head < HOLD_HEADS; head++) begin
      $display("cycle %0d: tenant hold: head %0d record for line %09h entered at edge %0d, ready high again at %0s",
               cycle, head, held_lines[head], entered[head] - first,
               head_free_cycle[head] == NEVER ? "no edge yet" : $sformatf("edge %0d", head_free_cycle[head] - first));
      if (head_transfer_cycle[head] != entered[head] || entered[head] >= handshake ||
          head_free_cycle[head] <= handshake) begin
        fail($sformatf("tenant hold: head %0d record of edge %0d did not wait in the port register through edge %0d",
                       head, entered[head] - first, handshake - first));
      end
    end
    foreach (reads_waiting[tag]) begin
      if (reads_waiting[tag].due <= axi_write_answer_cycle) begin
        fail($sformatf("tenant hold: fill of line %09h due before the write response", reads_waiting[tag].line));
      end
    end
    if (reads_waiting.num() != HEADS) begin
      fail($sformatf("tenant hold: %0d fills outstanding at the write response, expected %0d", reads_waiting.num(),
                     HEADS));
    end

    // offer records that the new value drops
    for (int head = 0; head < head_count; head++) begin
      dropped_lines[head] = hold_line(set++);
      offer(head, make_record(make_page(dropped_lines[head], head), 4'(head), HOLD_TENANT, OP_READ));
    end
    wait_heads_idle();
    for (int head = 0; head < head_count; head++) begin
      $display("cycle %0d: tenant hold: head %0d record for line %09h entered at edge %0d", cycle, head,
               dropped_lines[head], head_transfer_cycle[head] - first);
      if (head_transfer_cycle[head] <= axi_write_answer_cycle) begin
        fail($sformatf("tenant hold: head %0d took a record for the new value before the write response", head));
      end
    end
    wait_quiet(40);
    $display("cycle %0d: tenant hold: stream drained", cycle);

    // check the counters and fill reads against the rule
    expect_counter(REG_RECORDS, HEADS + write_total, "RECORDS");
    expect_counter(REG_DROPPED_TENANT, HEADS, "DROPPED_TENANT");
    expect_counter(REG_DROPPED_OP, 0, "DROPPED_OP");
    for (int head = 0; head < HOLD_HEADS; head++) begin
      if (!line_reads.exists(held_lines[head]) || line_reads[held_lines[head]] != 1) begin
        fail($sformatf("tenant hold: line %09h of the record held at head %0d fetched %0d times, expected once",
                       held_lines[head], head, line_reads.exists(held_lines[head]) ? line_reads[held_lines[head]] : 0));
      end
    end
    for (int head = 0; head < head_count; head++) begin
      if (line_reads.exists(dropped_lines[head])) begin
        fail($sformatf("tenant hold: line %09h of a record dropped at head %0d was fetched", dropped_lines[head],
                       head));
      end
    end
    $display("cycle %0d: tenant hold: counters and fill reads checked", cycle);
  endtask

  // records and expected table from the reference model
  logic [55:0] case_stream [0:65535];
  logic [99:0] case_table [0:16383];
  int          case_pages = 0;

  task automatic test_vectors();
    int records;
    initial_pattern = PATTERN_COLD;
    watchdog_cycles = 40000;
    for (int index = 0; index < 65536; index++) begin
      case_stream[index] = '1;
    end
    for (int index = 0; index < 16384; index++) begin
      case_table[index] = '1;
    end
    $readmemh("tests/cases/model_stream.hex", case_stream);
    $readmemh("tests/cases/model_table.hex", case_table);
    records = 0;
    while (records < 65536 && case_stream[records][55:53] == 3'b000) begin
      offer(int'(case_stream[records][52:50]), case_stream[records][49:0]);
      records++;
    end
    while (case_pages < 16384 && case_table[case_pages] != '1) begin
      case_pages++;
    end
    if (records == 0 || case_pages == 0) begin
      fail($sformatf("case files hold %0d records and %0d pages", records, case_pages));
    end
    $display("cycle %0d: %0d records and %0d expected pages read", cycle, records, case_pages);
    wait_heads_idle();
  endtask

  function automatic void compare_vectors();
    logic [35:0] page;
    logic [63:0] expected;
    logic [63:0] entry;
    int exact;
    int listed;
    exact = 0;
    listed = 0;
    for (int index = 0; index < case_pages; index++) begin
      page = case_table[index][99:64];
      expected = case_table[index][63:0];
      entry = table_entry(page);
      if (!pages.exists(page)) begin
        if (expected != 64'd0 || entry != 64'd0) begin
          fail($sformatf("page %09h without counted records: table %s, case file %s", page, entry_text(entry),
                         entry_text(expected)));
        end
        continue;
      end
      listed++;
      if ($countones(pages[page].head_mask) == 1) begin
        exact++;
        if (pages[page].one_by_one != expected) begin
          fail($sformatf("page %09h: the case file gives %s, the records one by one give %s", page,
                         entry_text(expected), entry_text(pages[page].one_by_one)));
        end
        if (entry != expected) begin
          fail($sformatf("page %09h: table holds %016h %s, the case file gives %016h %s", page, entry,
                         entry_text(entry), expected, entry_text(expected)));
        end
      end
    end
    if (listed != pages.num()) begin
      fail($sformatf("case file lists %0d of the %0d pages that records touched", listed, pages.num()));
    end
    $display("case table compared: %0d pages, %0d of them bit for bit", case_pages, exact);
  endfunction

  // closing flush and verdict
  task automatic finish_run();
    $display("cycle %0d: closing", cycle);
    wait_heads_idle();
    restore_ports();
    wait_quiet(100);
    flush_table("closing");
    wait_quiet(100);
    compare_table();
    if (test_name == "vectors") begin
      compare_vectors();
    end
    check_counters("closing");
    if (reset_activity_count > 1) begin
      $display("FAIL %s: core ports were active after the third edge in %0d core resets", test_name,
               reset_activity_count);
    end
    if (errors != 0) begin
      $display("BENCH FAIL: %s, %0d errors", test_name, errors);
      $error("%s failed", test_name);
    end else begin
      $display("%s passed at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  string test_names [] = '{"workload", "latency", "random", "review", "review2", "ports", "reset_core", "reset_axi", "reset_both", "vectors",
                          "limits", "tenant_hold"};

  // start, tests and verdict
  bit test_started = 1'b0;
  bit test_done = 1'b0;

  function automatic bit selected(string name);
    string wanted;
    wanted = "workload";
    void'($value$plusargs("test=%s", wanted));
    return wanted == name;
  endfunction

  initial begin
    int seed;
    bit known;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("trace_page=%h", traced_page));
    void'($value$plusargs("trace_slice=%d", traced_slice));
    void'($value$plusargs("report_at=%d", report_cycle));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("hat_tb: test %s, clk period %0.4f ns", test_name, period_ns);
    known = 0;
    foreach (test_names[index]) begin
      if (test_names[index] == test_name) begin
        known = 1;
      end
    end
    if (!known) begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $error("unknown test");
      $finish;
    end
    if (test_name == "reset_both") begin
      rst_n = 1'b1;
      s_axi_aresetn = 1'b1;
    end else begin
      initial_reset();
    end
    test_started = 1;
    while (!test_done) begin
      @(negedge clk);
    end
    finish_run();
  end

  initial begin
    if (selected("workload")) begin
      while (!test_started) begin
        @(negedge clk);
      end
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    if (selected("latency")) begin
      while (!test_started) begin
        @(negedge clk);
      end
      test_latency();
      test_done = 1;
    end
  end

  initial begin
    if (selected("random")) begin
      while (!test_started) begin
        @(negedge clk);
      end
      test_random();
      test_done = 1;
    end
  end

  initial begin
    if (selected("review")) begin
      while (!test_started) begin
        @(negedge clk);
      end
      test_review();
      test_done = 1;
    end
  end

  initial begin
    if (selected("review2")) begin
      while (!test_started) begin
        @(negedge clk);
      end
      test_review2();
      test_done = 1;
    end
  end

  initial begin
    if (selected("ports")) begin
      while (!test_started) begin
        @(negedge clk);
      end
      test_ports();
      test_done = 1;
    end
  end

  initial begin
    if (selected("reset_core")) begin
      while (!test_started) begin
        @(negedge clk);
      end
      test_reset_core();
      test_done = 1;
    end
  end

  initial begin
    if (selected("reset_axi")) begin
      while (!test_started) begin
        @(negedge clk);
      end
      test_reset_axi();
      test_done = 1;
    end
  end

  initial begin
    if (selected("reset_both")) begin
      while (!test_started) begin
        @(negedge clk);
      end
      test_reset_both();
      test_done = 1;
    end
  end

  initial begin
    if (selected("vectors")) begin
      while (!test_started) begin
        @(negedge clk);
      end
      test_vectors();
      test_done = 1;
    end
  end

  initial begin
    if (selected("limits")) begin
      while (!test_started) begin
        @(negedge clk);
      end
      test_limits();
      test_done = 1;
    end
  end

  initial begin
    if (selected("tenant_hold")) begin
      while (!test_started) begin
        @(negedge clk);
      end
      test_tenant_hold();
      test_done = 1;
    end
  end


endmodule
