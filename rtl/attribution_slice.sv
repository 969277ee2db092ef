// Attribution slice
module attribution_slice
  import hat_pkg::*;
#(
  parameter int PENDING_LINES = 8
) (
  input  logic         clk,
  input  logic         rst,

  // records from the crossbar
  input  logic         rec_valid,
  input  logic [41:0]  rec_data,
  output logic         rec_credit,

  // table requests
  output logic         req_valid,
  output logic         req_write,
  output logic [32:0]  req_line,
  output logic [3:0]   req_index,
  output logic         req_beat,
  output logic [255:0] req_data,
  input  logic         req_credit,

  // fill responses
  input  logic         rsp_valid,
  input  logic [3:0]   rsp_index,
  input  logic         rsp_beat,
  input  logic [255:0] rsp_data,

  // class-change hints
  output logic         hint_valid,
  output logic [63:0]  hint_data,
  input  logic         hint_credit,

  // flush and counter events
  input  logic         flush_start,
  output logic         flush_done,
  output logic         event_miss,
  output logic         event_writeback,

  // scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int LINES = PENDING_LINES;
  localparam int INPUT_SLOTS = REC_CREDITS;
  localparam int HINT_SLOTS = 8;
  localparam int REQUEST_SLOTS = 2;
  localparam int SETS = 64;
  localparam int COUNT_BITS_INPUT = $clog2(INPUT_SLOTS + 1);
  localparam logic [63:0] CLEARED_DELTA = 64'h4000_0000_0000_0000;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_COMPLETE,
    ENGINE_DRAIN,
    ENGINE_VISIT,
    ENGINE_RELEASE
  } engine_state_t;

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_WAIT,
    FLUSH_READ,
    FLUSH_WRITE,
    FLUSH_DRAIN
  } flush_state_t;

  // ------------------------------------------------------------------
  // pin registers

  logic         record_in_valid;
  logic [41:0]  record_in;
  logic         response_valid;
  logic [3:0]   response_index;
  logic         response_beat;
  logic [255:0] response_data;
  logic         request_credit_in;
  logic         hint_credit_in;
  logic         flush_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_in_valid <= 1'b0;
      response_valid <= 1'b0;
      request_credit_in <= 1'b0;
      hint_credit_in <= 1'b0;
      flush_request <= 1'b0;
    end else begin
      record_in_valid <= rec_valid;
      response_valid <= rsp_valid;
      request_credit_in <= req_credit;
      hint_credit_in <= hint_credit;
      flush_request <= flush_start;
    end
  end

  always_ff @(posedge clk) begin
    record_in <= rec_data;
    response_index <= rsp_index;
    response_beat <= rsp_beat;
    response_data <= rsp_data;
  end

  assign scan_out = 4'b0000;

  // ------------------------------------------------------------------
  // declarations shared by the stages

  // cache state per set
  logic [SETS-1:0][1:0] line_valid;
  logic [SETS-1:0][1:0] line_dirty;
  logic [SETS-1:0][1:0] line_reserved;
  logic [SETS-1:0]      line_lru;

  // pending lines
  logic [LINES-1:0]              pending_allocated;
  logic [LINES-1:0][32:0]        pending_line;
  logic [LINES-1:0]              pending_way;
  logic [LINES-1:0][1:0]         pending_received;
  logic [LINES-1:0][1:0]         pending_merged;
  logic [LINES-1:0]              pending_completed;
  logic [LINES-1:0][7:0]         pending_unsent;
  logic [LINES-1:0][7:0]         pending_written;
  logic [LINES-1:0][7:0][1:0]    pending_fetched_class;
  logic [LINES-1:0][7:0][63:0]   pending_delta;

  // pipeline registers
  logic         s1_valid;
  logic [41:0]  s1_record;
  logic [SETS-1:0] s1_set_select;
  logic         s1_cam_hit;
  logic [3:0]   s1_cam_index;

  logic         s2_valid;
  logic [41:0]  s2_record;
  logic         s2_hit;
  logic         s2_pending;
  logic         s2_miss;
  logic         s2_mirror;
  logic         s2_victim_dirty;
  logic [32:0]  s2_victim_line;
  logic [3:0]   s2_index;
  logic         s2_way;

  logic         s3_valid;
  logic [41:0]  s3_record;
  logic         s3_hit;
  logic         s3_pending;
  logic         s3_miss;
  logic         s3_mirror;
  logic         s3_victim_dirty;
  logic [32:0]  s3_victim_line;
  logic [3:0]   s3_index;
  logic         s3_way;
  logic         s3_same_as_s5;
  logic         s3_takes_result;

  logic         s4_valid;
  logic [41:0]  s4_record;
  logic         s4_hit;
  logic         s4_pending;
  logic         s4_miss;
  logic         s4_mirror;
  logic         s4_victim_dirty;
  logic [32:0]  s4_victim_line;
  logic [3:0]   s4_index;
  logic         s4_way;
  logic         s4_same_as_s5;
  logic         s4_takes_result;
  logic [63:0]  s4_value;
  logic         s4_absolute;
  logic [7:0][63:0] s4_victim;

  logic         s5_valid;
  logic [14:6]  s5_record;
  logic         s5_hit;
  logic         s5_pending;
  logic         s5_mirror;
  logic         s5_absorbed;
  logic [3:0]   s5_index;
  logic         s5_way;
  logic         s5_line_completed;
  logic [63:0]  s5_value;
  logic         s5_absolute;

  // merge lane
  logic               merge_valid;
  logic [3:0]         merge_index;
  logic               merge_beat;
  logic [3:0][63:0]   merge_fetched;
  logic [3:0][63:0]   merge_delta;
  logic [3:0]         merge_on_s4;
  logic [3:0]         merge_host;
  logic               merge_counted;
  logic               merge_clear;
  logic               stage_valid;
  logic [3:0]         stage_index;
  logic               stage_beat;
  logic               absorb_next;
  logic               result_valid;
  logic [3:0]         result_index;
  logic               result_beat;
  logic [3:0][63:0]   result_entry;
  logic [3:0][1:0]    result_fetched_class;

  // line completion and merge hints
  engine_state_t engine_state;
  logic [3:0]    engine_index;
  logic [2:0]    engine_page;
  logic          visit_valid;
  logic [63:0]   visit_entry;
  logic [1:0]    visit_fetched_class;
  logic [35:0]   visit_page;
  logic          complete_fire;
  logic          visit_start;
  logic [3:0]    visit_stop;
  logic [7:0]    page_visited;
  logic          release_fire;

  // flush
  flush_state_t flush_state;
  logic [6:0]   flush_position;
  logic         flush_active;

  // write buffers in front of the entry macros
  logic [7:0]        buffer_valid;
  logic [7:0][6:0]   buffer_address;
  logic [7:0][63:0]  buffer_entry;

  // entry macro ports
  logic [7:0]        macro_read_enable;
  logic [7:0][6:0]   macro_read_address;
  logic [7:0][63:0]  macro_read_data;
  logic [7:0]        macro_write_enable;
  logic [7:0][6:0]   macro_write_address;
  logic [7:0][63:0]  macro_write_data;

  // queues
  logic [$clog2(HINT_SLOTS+1)-1:0]    hint_count;
  logic [$clog2(REQUEST_SLOTS+1)-1:0] request_count;
  logic                               request_busy;
  logic                               request_push;
  logic                               request_push_write;
  logic                               request_push_fill;
  logic [32:0]                        request_push_write_line;
  logic [32:0]                        request_push_fill_line;
  logic [3:0]                         request_push_index;
  logic [511:0]                       request_push_data;
  logic                               record_hint_valid;
  logic [63:0]                        record_hint;
  logic                               merge_hint_valid;
  logic [63:0]                        merge_hint;

  // line read port of the pending lines
  logic [3:0]        line_read_index;
  logic [7:0][63:0]  line_read_entry;

  // S5 write decode
  logic              s5_delta_write;
  logic              s5_macro_write;
  logic [6:0]        s5_address;

  // ------------------------------------------------------------------
  // input queue and replay register

  logic [INPUT_SLOTS-1:0][41:0] waiting;
  logic [COUNT_BITS_INPUT-1:0]  waiting_count;
  logic                         replay_valid;
  logic [41:0]                  replay_record;
  logic                         s0_valid;
  logic [41:0]                  s0_record;
  logic                         s0_from_queue;
  logic                         s0_from_pin;
  logic                         s0_hold;
  logic                         s0_advance;
  logic                         s1_stall;
  logic                         waiting_pop;
  logic                         waiting_push;
  logic                         waiting_clk;

  // choose the oldest record for S0
  always_comb begin
    s0_from_queue = !replay_valid && (waiting_count != '0);
    s0_from_pin = !replay_valid && (waiting_count == '0) && record_in_valid;
    s0_valid = replay_valid || (waiting_count != '0) || record_in_valid;
    if (replay_valid) begin
      s0_record = replay_record;
    end else if (waiting_count != '0) begin
      s0_record = waiting[0];
    end else begin
      s0_record = record_in;
    end
  end

  // Hold records for a flush, and while the hint queue could not take a hint
  // from every record already in S1 to S4 plus one merge hint. A stalled miss
  // in the replay register has passed S0 already, so a flush lets it in and
  // waits for it.
  assign s0_hold = (flush_active && !replay_valid) || (hint_count > 1);
  assign s0_advance = s0_valid && !s0_hold && !s1_stall;
  assign waiting_pop = s0_advance && s0_from_queue;
  assign waiting_push = record_in_valid && !(s0_advance && s0_from_pin);

  clock_gate u_waiting_gate (
    .clk       (clk),
    .enable    (waiting_pop || waiting_push),
    .scan_en   (scan_en),
    .gated_clk (waiting_clk)
  );

  // shift the queue toward slot 0
  always_ff @(posedge waiting_clk) begin
    for (int k = 0; k < INPUT_SLOTS; k++) begin
      if (waiting_push && (COUNT_BITS_INPUT'(k) == waiting_count - COUNT_BITS_INPUT'(waiting_pop))) begin
        waiting[k] <= record_in;
      end else if (waiting_pop && (k < INPUT_SLOTS - 1)) begin
        waiting[k] <= waiting[(k + 1) % INPUT_SLOTS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_count <= '0;
      replay_valid <= 1'b0;
      rec_credit <= 1'b0;
    end else begin
      waiting_count <= waiting_count + COUNT_BITS_INPUT'(waiting_push) - COUNT_BITS_INPUT'(waiting_pop);
      if (s1_stall) begin
        replay_valid <= 1'b1;
      end else if (s0_advance) begin
        replay_valid <= 1'b0;
      end
      rec_credit <= s0_advance && !replay_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_stall) begin
      replay_record <= s1_record;
    end
  end

  // ------------------------------------------------------------------
  // S0: tag read and pending-line search

  logic [32:0]      s0_line;
  logic [LINES-1:0] cam_match;
  logic             cam_hit;
  logic [3:0]       cam_index;
  logic [63:0]      tag_read_data;
  logic [5:0]       tag_read_set;
  logic             tag_write_enable;
  logic [63:0]      tag_write_data;
  logic [63:0]      tag_write_mask;

  assign s0_line = s0_record[41:9];

  always_comb begin
    cam_hit = 1'b0;
    cam_index = 4'd0;
    for (int i = 0; i < LINES; i++) begin
      cam_match[i] = pending_allocated[i] && (pending_line[i] == s0_line);
      if (cam_match[i]) begin
        cam_hit = 1'b1;
        cam_index = cam_index | 4'(i);
      end
    end
  end

  assign tag_read_set = (flush_state == FLUSH_READ) ? flush_position[6:1] : s0_record[14:9];

  tag_ram u_tag_ram (
    .clk           (clk),
    .read_enable   (1'b1),
    .read_address  (tag_read_set),
    .read_data     (tag_read_data),
    .write_enable  (tag_write_enable),
    .write_address (s2_record[14:9]),
    .write_data    (tag_write_data),
    .write_mask    (tag_write_mask)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_advance && (s0_record[1:0] != OP_DROP);
    end
  end

  always_ff @(posedge clk) begin
    s1_record <= s0_record;
    for (int s = 0; s < SETS; s++) begin
      s1_set_select[s] <= (s0_record[14:9] == 6'(s));
    end
    s1_cam_hit <= cam_hit;
    s1_cam_index <= cam_index;
  end

  // ------------------------------------------------------------------
  // S1: tag compare and decision

  logic [5:0]  s1_set;
  logic [26:0] s1_tag;
  logic [32:0] s1_line;
  logic [2:0]  s1_offset;
  logic [1:0]  s1_valid_ways;
  logic [1:0]  s1_reserved_ways;
  logic [1:0]  s1_tag_match;
  logic        s1_tag_hit;
  logic        s1_hit_way;
  logic        s1_just_allocated;
  logic        s1_pending_hit;
  logic [3:0]  s1_pending_index;
  logic        s1_pending_way;
  logic        s1_miss;
  logic        s1_victim;
  logic        s1_victim_dirty;
  logic        s1_hit_ahead;
  logic [26:0] s1_victim_tag;
  logic        s1_way_free;
  logic        s1_line_free;
  logic [3:0]  s1_free_index;
  logic        s1_request_space;
  logic        s1_accept;
  logic        s1_allocate;
  logic        s1_mirror;
  logic [2:0]  requests_in_flight;

  assign s1_set = s1_record[14:9];
  assign s1_tag = s1_record[41:15];
  assign s1_line = s1_record[41:9];
  assign s1_offset = s1_record[8:6];
  // read the state of the set with the select decoded in S0
  logic [1:0] s1_dirty_ways;
  logic       s1_lru;

  always_comb begin
    s1_valid_ways = 2'b00;
    s1_reserved_ways = 2'b00;
    s1_dirty_ways = 2'b00;
    s1_lru = 1'b0;
    for (int s = 0; s < SETS; s++) begin
      if (s1_set_select[s]) begin
        s1_valid_ways = s1_valid_ways | line_valid[s];
        s1_reserved_ways = s1_reserved_ways | line_reserved[s];
        s1_dirty_ways = s1_dirty_ways | line_dirty[s];
        s1_lru = s1_lru | line_lru[s];
      end
    end
  end

  // compare both ways
  assign s1_tag_match[0] = s1_valid_ways[0] && (tag_read_data[26:0] == s1_tag);
  assign s1_tag_match[1] = s1_valid_ways[1] && (tag_read_data[53:27] == s1_tag);
  assign s1_tag_hit = |s1_tag_match;
  assign s1_hit_way = s1_tag_match[1];

  // The record in S2 allocated its line after this record searched the
  // pending lines, so its allocation is compared here.
  assign s1_just_allocated = s2_valid && s2_miss && (s2_record[41:9] == s1_line);
  assign s1_pending_hit = !s1_tag_hit && (s1_cam_hit || s1_just_allocated);
  assign s1_pending_index = s1_just_allocated ? s2_index : s1_cam_index;
  assign s1_pending_way = s1_just_allocated ? s2_way : pending_way[32'(s1_cam_index) % LINES];
  assign s1_miss = !s1_tag_hit && !s1_pending_hit;

  // The hit in S2 marks its way dirty only at the next edge, so a miss
  // right behind it takes that mark from S2 here.
  assign s1_hit_ahead = s2_valid && s2_hit && (s2_record[14:9] == s1_set);

  // choose the victim way
  always_comb begin
    s1_way_free = !(s1_reserved_ways[0] && s1_reserved_ways[1]);
    if (!s1_reserved_ways[0] && !s1_reserved_ways[1]) begin
      if (!s1_valid_ways[0]) begin
        s1_victim = 1'b0;
      end else if (!s1_valid_ways[1]) begin
        s1_victim = 1'b1;
      end else begin
        s1_victim = s1_lru;
      end
    end else begin
      s1_victim = !s1_reserved_ways[1];
    end
    s1_victim_dirty = s1_valid_ways[s1_victim] && (s1_dirty_ways[s1_victim] || (s1_hit_ahead && (s2_way == s1_victim)));
    s1_victim_tag = s1_victim ? tag_read_data[53:27] : tag_read_data[26:0];
  end

  // find a free pending line
  always_comb begin
    s1_line_free = 1'b0;
    s1_free_index = 4'd0;
    for (int i = LINES - 1; i >= 0; i--) begin
      if (!pending_allocated[i]) begin
        s1_line_free = 1'b1;
        s1_free_index = 4'(i);
      end
    end
  end

  // count misses that still have to enter the request queue
  assign requests_in_flight = 3'(s2_valid && s2_miss) + 3'(s3_valid && s3_miss) + 3'(s4_valid && s4_miss);
  assign s1_request_space = (3'(request_count) + requests_in_flight) < 3'(REQUEST_SLOTS);

  assign s1_stall = s1_valid && s1_miss && !(s1_line_free && s1_way_free && s1_request_space);
  assign s1_accept = s1_valid && !s1_stall;
  assign s1_allocate = s1_accept && s1_miss;
  assign s1_mirror = s1_tag_hit && s1_cam_hit && pending_allocated[32'(s1_cam_index) % LINES]
                     && pending_unsent[32'(s1_cam_index) % LINES][s1_offset];

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      event_miss <= 1'b0;
    end else begin
      s2_valid <= s1_accept;
      event_miss <= s1_allocate;
    end
  end

  always_ff @(posedge clk) begin
    s2_record <= s1_record;
    s2_hit <= s1_tag_hit;
    s2_pending <= !s1_tag_hit;
    s2_miss <= s1_miss;
    s2_mirror <= s1_mirror;
    s2_victim_dirty <= s1_miss && s1_victim_dirty;
    s2_victim_line <= {s1_victim_tag, s1_set};
    if (s1_tag_hit) begin
      s2_index <= s1_cam_index;
      s2_way <= s1_hit_way;
    end else if (s1_pending_hit) begin
      s2_index <= s1_pending_index;
      s2_way <= s1_pending_way;
    end else begin
      s2_index <= s1_free_index;
      s2_way <= s1_victim;
    end
  end

  // ------------------------------------------------------------------
  // S2: tag write and entry macro read

  logic [6:0] s2_address;

  assign s2_address = {s2_record[14:9], s2_way};
  assign tag_write_enable = s2_valid && s2_miss;
  assign tag_write_data = {10'd0, s2_record[41:15], s2_record[41:15]};
  assign tag_write_mask = s2_way ? {10'd0, {27{1'b1}}, 27'd0} : {37'd0, {27{1'b1}}};

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      if (flush_state == FLUSH_READ) begin
        macro_read_enable[m] = 1'b1;
        macro_read_address[m] = flush_position;
      end else begin
        macro_read_enable[m] = s2_valid && ((s2_hit && (s2_record[8:6] == 3'(m))) || s2_victim_dirty);
        macro_read_address[m] = s2_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_record <= s2_record;
    s3_hit <= s2_hit;
    s3_pending <= s2_pending;
    s3_miss <= s2_miss;
    s3_mirror <= s2_mirror;
    s3_victim_dirty <= s2_victim_dirty;
    s3_victim_line <= s2_victim_line;
    s3_index <= s2_index;
    s3_way <= s2_way;
    s3_same_as_s5 <= s4_valid && (s4_record[41:6] == s2_record[41:6]) && (s4_way == s2_way);
    s3_takes_result <= stage_valid && s2_pending && (s2_index == stage_index) && (s2_record[8] == stage_beat);
  end

  // ------------------------------------------------------------------
  // S3: capture the entry or delta

  logic [6:0]       s3_address;
  logic [2:0]       s3_offset;
  logic [7:0][63:0] macro_entry;
  logic [63:0]      s3_delta;
  logic             s3_merged;
  logic [63:0]      s3_source;
  logic             s3_source_absolute;
  logic             s3_from_result;
  logic             s3_from_s5;
  logic [63:0]      s3_capture;
  logic             s3_capture_absolute;
  logic [7:0][63:0] s3_victim;
  logic             s3_victim_clk;

  assign s3_address = {s3_record[14:9], s3_way};
  assign s3_offset = s3_record[8:6];

  // read through the write buffers
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      if (buffer_valid[m] && (buffer_address[m] == s3_address)) begin
        macro_entry[m] = buffer_entry[m];
      end else begin
        macro_entry[m] = macro_read_data[m];
      end
    end
  end

  always_comb begin
    s3_delta = 64'd0;
    s3_merged = 1'b0;
    for (int i = 0; i < LINES; i++) begin
      if (s3_index == 4'(i)) begin
        s3_merged = pending_merged[i][s3_offset[2]];
        if (pending_written[i][s3_offset]) begin
          s3_delta = pending_delta[i][s3_offset];
        end
      end
    end
    s3_source = s3_hit ? macro_entry[s3_offset] : s3_delta;
    s3_source_absolute = s3_hit || s3_merged;
  end

  // bypass the merge result and the S5 write
  assign s3_from_result = s3_takes_result;
  assign s3_from_s5 = s3_same_as_s5 && (s5_delta_write || s5_macro_write);

  always_comb begin
    if (s3_from_result) begin
      s3_capture = result_entry[s3_offset[1:0]];
      s3_capture_absolute = 1'b1;
    end else if (s3_from_s5) begin
      s3_capture = s5_value;
      s3_capture_absolute = s5_absolute;
    end else begin
      s3_capture = s3_source;
      s3_capture_absolute = s3_source_absolute;
    end
  end

  // take the victim with the S5 write folded in
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      if (s5_macro_write && (s5_address == s3_address) && (s5_record[8:6] == 3'(m))) begin
        s3_victim[m] = s5_value;
      end else begin
        s3_victim[m] = macro_entry[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_record <= s3_record;
    s4_hit <= s3_hit;
    s4_pending <= s3_pending;
    s4_miss <= s3_miss;
    s4_mirror <= s3_mirror;
    s4_victim_dirty <= s3_victim_dirty;
    s4_victim_line <= s3_victim_line;
    s4_index <= s3_index;
    s4_way <= s3_way;
    s4_same_as_s5 <= s4_valid && (s4_record[41:6] == s3_record[41:6]) && (s4_way == s3_way);
    s4_takes_result <= stage_valid && s3_pending && (s3_index == stage_index) && (s3_record[8] == stage_beat);
    s4_value <= s3_capture;
    s4_absolute <= s3_capture_absolute;
  end

  clock_gate u_victim_gate (
    .clk       (clk),
    .enable    (s3_valid && s3_victim_dirty),
    .scan_en   (scan_en),
    .gated_clk (s3_victim_clk)
  );

  always_ff @(posedge s3_victim_clk) begin
    s4_victim <= s3_victim;
  end

  // ------------------------------------------------------------------
  // S4: update and hint

  logic [2:0]   s4_offset;
  logic [3:0]   s4_host;
  logic         s4_counted;
  logic         s4_clear;
  logic         s4_from_result;
  logic         s4_from_s5;
  logic [63:0]  s4_input;
  logic         s4_input_absolute;
  logic [63:0]  s4_updated;
  logic [63:0]  s4_result;
  logic [1:0]   s4_old_class;
  logic [3:0]   s4_old_owner;
  logic [19:0]  s4_old_total;
  logic [1:0]   s4_new_class;
  logic [19:0]  s4_new_total;
  logic         s4_host_found;
  logic         s4_host_saturated;
  logic         s4_slot_empty;
  logic         s4_hint_blocked;
  logic [3:0]   s4_absorbed_lanes;
  logic [7:0][63:0] s4_victim_final;

  assign s4_offset = s4_record[8:6];
  assign s4_host = s4_record[5:2];
  assign s4_counted = (s4_record[1:0] == OP_READ) || (s4_record[1:0] == OP_WRITE);
  assign s4_clear = (s4_record[1:0] == OP_CLEAR);

  assign s4_from_result = s4_takes_result;
  assign s4_from_s5 = s4_same_as_s5 && (s5_delta_write || s5_macro_write);

  always_comb begin
    if (s4_from_result) begin
      s4_input = result_entry[s4_offset[1:0]];
      s4_input_absolute = 1'b1;
    end else if (s4_from_s5) begin
      s4_input = s5_value;
      s4_input_absolute = s5_absolute;
    end else begin
      s4_input = s4_value;
      s4_input_absolute = s4_absolute;
    end
  end

  entry_merge #(
    .ITEMS (1)
  ) u_update (
    .base           (s4_input),
    .base_clear     (1'b0),
    .item_valid     (1'b1),
    .item_host      (s4_host),
    .item_count     (11'd1),
    .item_increment (2'd0),
    .add_folded     (1'b0),
    .add_bitmap     (16'd0),
    .add_total      (24'd0),
    .result         (s4_updated)
  );

  always_comb begin
    if (s4_clear) begin
      s4_result = s4_input_absolute ? 64'd0 : CLEARED_DELTA;
    end else if (s4_counted) begin
      s4_result = s4_updated;
    end else begin
      s4_result = s4_input;
    end
  end

  // work out the new class beside the update, not after it
  entry_summary u_old_summary (
    .entry       (s4_input),
    .entry_class (s4_old_class),
    .owner       (s4_old_owner),
    .total       (s4_old_total)
  );

  always_comb begin
    s4_host_found = 1'b0;
    s4_host_saturated = 1'b0;
    s4_slot_empty = 1'b0;
    for (int s = 3; s >= 0; s--) begin
      if (s4_input[15*s +: 11] == 11'd0) begin
        s4_slot_empty = 1'b1;
      end else if (s4_input[15*s+11 +: 4] == s4_host) begin
        s4_host_found = 1'b1;
        s4_host_saturated = (s4_input[15*s +: 11] == 11'h7FF);
      end
    end
    if (s4_clear) begin
      s4_new_class = CLASS_COLD;
      s4_new_total = 20'd0;
    end else if (s4_input[63]) begin
      s4_new_class = CLASS_SHARED;
      s4_new_total = (s4_old_total == 20'hF_FFFF) ? s4_old_total : s4_old_total + 20'd1;
    end else if (s4_host_found) begin
      s4_new_class = s4_old_class;
      s4_new_total = s4_host_saturated ? s4_old_total : s4_old_total + 20'd1;
    end else begin
      s4_new_class = (s4_slot_empty && (s4_old_class == CLASS_COLD)) ? CLASS_OWNED : CLASS_SHARED;
      s4_new_total = s4_old_total + 20'd1;
    end
  end

  // A hit on a page whose merge hint is still unsent folds its class change
  // into that merge hint, which is computed from the delta later.
  assign s4_hint_blocked = s4_mirror && pending_unsent[32'(s4_index) % LINES][s4_offset];
  assign record_hint_valid = s4_valid && s4_hit && !s4_hint_blocked && (s4_counted || s4_clear)
                             && (s4_new_class != s4_old_class);
  assign record_hint = {s4_record[41:6], s4_old_class, s4_new_class,
                        (s4_new_class == CLASS_OWNED) ? s4_host : 4'd0, s4_new_total};

  // finish the victim and queue the requests of a miss
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      if (s5_macro_write && (s5_address == {s4_record[14:9], s4_way}) && (s5_record[8:6] == 3'(m))) begin
        s4_victim_final[m] = s5_value;
      end else begin
        s4_victim_final[m] = s4_victim[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
      s5_absorbed <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_absorbed <= (|s4_absorbed_lanes) || absorb_next;
    end
  end

  always_ff @(posedge clk) begin
    s5_record <= s4_record[14:6];
    s5_hit <= s4_hit;
    s5_pending <= s4_pending;
    s5_mirror <= s4_mirror;
    s5_index <= s4_index;
    s5_way <= s4_way;
    s5_line_completed <= pending_completed[32'(s4_index) % LINES] || (complete_fire && (engine_index == s4_index));
    s5_value <= s4_result;
    s5_absolute <= s4_input_absolute;
  end

  // ------------------------------------------------------------------
  // S5: write the delta, the entry macro, or both

  logic s5_completing;

  assign s5_address = {s5_record[14:9], s5_way};
  assign s5_completing = s5_line_completed || ((engine_state == ENGINE_COMPLETE) && (engine_index == s5_index));
  assign s5_delta_write = s5_valid && ((s5_pending && !s5_absorbed) || s5_mirror);
  assign s5_macro_write = s5_valid && (s5_hit || (s5_pending && !s5_absorbed && s5_completing));

  // ------------------------------------------------------------------
  // merge lane

  logic             response_accept;
  logic [3:0][63:0] response_delta;

  assign response_accept = response_valid && (32'(response_index) < LINES)
                           && pending_allocated[32'(response_index) % LINES]
                           && !pending_received[32'(response_index) % LINES][response_beat];

  // read the four deltas of the beat, with the S5 write folded in
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (s5_delta_write && (s5_index == response_index) && (s5_record[8:6] == {response_beat, 2'(k)})) begin
        response_delta[k] = s5_value;
      end else begin
        response_delta[k] = line_read_entry[{response_beat, 2'(k)}];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= response_accept;
    end
  end

  // Find the records that will be in S4 and S5 during the merge, and take
  // the delta that each of them will see, so that the merge starts from a
  // register.
  logic [3:0] next_on_s4;
  logic [3:0] next_on_s5;
  logic       s3_follows_s4;

  assign s3_follows_s4 = s4_valid && s4_pending && (s4_record[41:6] == s3_record[41:6]) && (s4_way == s3_way);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      next_on_s4[k] = response_accept && s3_valid && s3_pending && (s3_index == response_index)
                      && (s3_record[8:6] == {response_beat, 2'(k)});
      next_on_s5[k] = response_accept && s4_valid && s4_pending && (s4_index == response_index)
                      && (s4_offset == {response_beat, 2'(k)});
    end
  end

  always_ff @(posedge clk) begin
    merge_on_s4 <= next_on_s4;
    merge_host <= s3_record[5:2];
    merge_counted <= (s3_record[1:0] == OP_READ) || (s3_record[1:0] == OP_WRITE);
    merge_clear <= (s3_record[1:0] == OP_CLEAR);
  end

  always_ff @(posedge clk) begin
    if (response_accept) begin
      merge_index <= response_index;
      merge_beat <= response_beat;
      merge_fetched <= response_data;
      for (int k = 0; k < 4; k++) begin
        if (next_on_s4[k]) begin
          merge_delta[k] <= s3_follows_s4 ? s4_result : s3_capture;
        end else if (next_on_s5[k]) begin
          merge_delta[k] <= s4_result;
        end else begin
          merge_delta[k] <= response_delta[k];
        end
      end
    end
  end

  // The merge takes two cycles. It applies the accesses of the records in
  // S4 in both cycles itself, and those records write no delta.
  logic [3:0] second_on;
  logic       second_counted;
  logic       second_clear;
  logic [3:0] second_host;

  assign second_counted = (s3_record[1:0] == OP_READ) || (s3_record[1:0] == OP_WRITE);
  assign second_clear = (s3_record[1:0] == OP_CLEAR);
  assign second_host = s3_record[5:2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      second_on[k] = merge_valid && s3_valid && s3_pending && (s3_index == merge_index)
                     && (s3_record[8:6] == {merge_beat, 2'(k)});
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic             first_access;
    logic             first_clear;
    logic             second_access;
    logic             result_clear;
    logic [63:0]      delta;
    logic [3:0]       first_in_delta;
    logic [3:0]       second_in_delta;
    logic             same_host;
    logic             base_clear;
    logic [5:0]       item_valid;
    logic [5:0][3:0]  item_host;
    logic [5:0][10:0] item_count;
    logic [5:0][1:0]  item_increment;
    logic             add_folded;
    logic [3:0][5:0]  slot_take;
    logic [3:0][5:0]  slot_place;
    logic             fold;
    logic [25:0]      total_sum;
    logic [1:0]       fetched_class;
    logic [63:0]      merged;

    // staged plan
    logic [63:0]      staged_fetched;
    logic             staged_base_clear;
    logic [5:0]       staged_item_valid;
    logic [5:0][3:0]  staged_item_host;
    logic [5:0][10:0] staged_item_count;
    logic [5:0][1:0]  staged_item_increment;
    logic             staged_add_folded;
    logic [15:0]      staged_add_bitmap;
    logic [3:0][5:0]  staged_slot_take;
    logic [3:0][5:0]  staged_slot_place;
    logic             staged_fold;
    logic [25:0]      staged_total_sum;
    logic             staged_clear;
    logic [1:0]       staged_fetched_class;

    assign delta = merge_delta[k];
    assign first_access = merge_on_s4[k] && merge_counted;
    assign first_clear = merge_on_s4[k] && merge_clear;
    assign second_access = second_on[k] && second_counted;
    assign result_clear = second_on[k] && second_clear;
    assign same_host = (merge_host == second_host);
    assign s4_absorbed_lanes[k] = merge_on_s4[k];

    // turn the delta and both accesses into items
    always_comb begin
      for (int j = 0; j < 4; j++) begin
        first_in_delta[j] = (delta[15*j +: 11] != 11'd0) && (delta[15*j+11 +: 4] == merge_host);
        second_in_delta[j] = (delta[15*j +: 11] != 11'd0) && (delta[15*j+11 +: 4] == second_host);
      end
      item_valid = 6'd0;
      item_host = '0;
      item_count = '0;
      item_increment = '0;
      add_folded = 1'b0;
      item_host[4] = merge_host;
      item_host[5] = second_host;
      if (first_clear) begin
        base_clear = 1'b1;
        item_valid[5] = second_access;
      end else begin
        base_clear = delta[62];
        if (delta[63]) begin
          add_folded = 1'b1;
          item_valid[4] = first_access;
          item_valid[5] = second_access && !(first_access && same_host);
        end else begin
          for (int j = 0; j < 4; j++) begin
            item_valid[j] = (delta[15*j +: 11] != 11'd0);
            item_host[j] = delta[15*j+11 +: 4];
            item_count[j] = delta[15*j +: 11];
            item_increment[j] = 2'(first_access && first_in_delta[j]) + 2'(second_access && second_in_delta[j]);
          end
          item_valid[4] = first_access && (first_in_delta == 4'd0);
          item_valid[5] = second_access && (second_in_delta == 4'd0) && !(first_access && same_host);
        end
      end

      // A second access of the first host adds to item 4 only when item 4
      // exists, since the folded total adds every item's count.
      item_count[4] = {9'd0, item_valid[4] && second_access && same_host, item_valid[4] && !(second_access && same_host)};
      item_count[5] = 11'(item_valid[5]);
    end

    entry_merge_plan #(
      .ITEMS (6)
    ) u_plan (
      .base           (merge_fetched[k]),
      .base_clear     (base_clear),
      .item_valid     (item_valid),
      .item_host      (item_host),
      .item_count     (item_count),
      .item_increment (item_increment),
      .add_folded     (add_folded),
      .add_total      (delta[39:16]),
      .slot_take      (slot_take),
      .slot_place     (slot_place),
      .fold           (fold),
      .total_sum      (total_sum)
    );

    entry_class u_fetched_class (
      .entry       (merge_fetched[k]),
      .entry_class (fetched_class)
    );

    always_ff @(posedge clk) begin
      if (merge_valid) begin
        staged_fetched <= merge_fetched[k];
        staged_base_clear <= base_clear;
        staged_item_valid <= item_valid;
        staged_item_host <= item_host;
        staged_item_count <= item_count;
        staged_item_increment <= item_increment;
        staged_add_folded <= add_folded;
        staged_add_bitmap <= delta[15:0];
        staged_slot_take <= slot_take;
        staged_slot_place <= slot_place;
        staged_fold <= fold;
        staged_total_sum <= total_sum;
        staged_clear <= result_clear;
        staged_fetched_class <= fetched_class;
      end
    end

    entry_merge_apply #(
      .ITEMS (6)
    ) u_apply (
      .base           (staged_fetched),
      .base_clear     (staged_base_clear),
      .item_valid     (staged_item_valid),
      .item_host      (staged_item_host),
      .item_count     (staged_item_count),
      .item_increment (staged_item_increment),
      .add_folded     (staged_add_folded),
      .add_bitmap     (staged_add_bitmap),
      .slot_take      (staged_slot_take),
      .slot_place     (staged_slot_place),
      .fold           (staged_fold),
      .total_sum      (staged_total_sum),
      .result         (merged)
    );

    always_ff @(posedge clk) begin
      if (stage_valid) begin
        result_entry[k] <= staged_clear ? 64'd0 : merged;
        result_fetched_class[k] <= staged_fetched_class;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      result_valid <= 1'b0;
      absorb_next <= 1'b0;
    end else begin
      stage_valid <= merge_valid;
      result_valid <= stage_valid;
      absorb_next <= |second_on;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      stage_index <= merge_index;
      stage_beat <= merge_beat;
    end
    if (stage_valid) begin
      result_index <= stage_index;
      result_beat <= stage_beat;
    end
  end

  // ------------------------------------------------------------------
  // pending-line storage

  assign line_read_index = response_valid ? response_index : engine_index;

  always_comb begin
    line_read_entry = '0;
    for (int i = 0; i < LINES; i++) begin
      if (line_read_index == 4'(i)) begin
        for (int k = 0; k < 8; k++) begin
          if (pending_written[i][k]) begin
            line_read_entry[k] = pending_delta[i][k];
          end
        end
      end
    end
  end

  for (genvar i = 0; i < LINES; i++) begin : g_pending
    for (genvar k = 0; k < 8; k++) begin : g_page
      logic from_result;
      logic from_s5;
      logic gated_clk;

      assign from_result = result_valid && (result_index == 4'(i)) && (result_beat == k[2]);
      assign from_s5 = s5_delta_write && (s5_index == 4'(i)) && (s5_record[8:6] == 3'(k));

      clock_gate u_delta_gate (
        .clk       (clk),
        .enable    (from_result || from_s5),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      logic [63:0] stored;

      always_ff @(posedge gated_clk) begin
        stored <= from_result ? result_entry[k % 4] : s5_value;
      end

      assign pending_delta[i][k] = stored;

      always_ff @(posedge clk) begin
        if (rst) begin
          pending_written[i][k] <= 1'b0;
          pending_unsent[i][k] <= 1'b0;
        end else if (s1_allocate && (s1_free_index == 4'(i))) begin
          pending_written[i][k] <= 1'b0;
          pending_unsent[i][k] <= 1'b0;
        end else begin
          if (from_result || from_s5) begin
            pending_written[i][k] <= 1'b1;
          end
          if (from_result) begin
            pending_unsent[i][k] <= 1'b1;
          end else if (page_visited[k] && (engine_index == 4'(i))) begin
            pending_unsent[i][k] <= 1'b0;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (from_result) begin
          pending_fetched_class[i][k] <= result_fetched_class[k % 4];
        end
      end
    end

    // line state
    always_ff @(posedge clk) begin
      if (rst) begin
        pending_allocated[i] <= 1'b0;
        pending_received[i] <= 2'b00;
        pending_merged[i] <= 2'b00;
        pending_completed[i] <= 1'b0;
      end else if (s1_allocate && (s1_free_index == 4'(i))) begin
        pending_allocated[i] <= 1'b1;
        pending_received[i] <= 2'b00;
        pending_merged[i] <= 2'b00;
        pending_completed[i] <= 1'b0;
      end else begin
        if (response_accept && (response_index == 4'(i))) begin
          pending_received[i][response_beat] <= 1'b1;
        end
        if (result_valid && (result_index == 4'(i))) begin
          pending_merged[i][result_beat] <= 1'b1;
        end
        if (complete_fire && (engine_index == 4'(i))) begin
          pending_completed[i] <= 1'b1;
        end
        if (release_fire && (engine_index == 4'(i))) begin
          pending_allocated[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (s1_allocate && (s1_free_index == 4'(i))) begin
        pending_line[i] <= s1_line;
        pending_way[i] <= s1_victim;
      end
    end
  end

  // ------------------------------------------------------------------
  // completion and merge hints

  logic [LINES-1:0] engine_ready;
  logic             engine_found;
  logic [3:0]       engine_next;
  logic [6:0]       engine_address;
  logic             engine_drained;
  logic             engine_released;
  logic             visit_clear;
  logic [7:0]       page_clear;
  logic [7:0][1:0]  page_class;
  logic [7:0]       page_was_quiet;
  logic [7:0]       page_quiet;
  logic [1:0]       visit_class;
  logic [3:0]       visit_owner;
  logic [19:0]      visit_total;

  // find the lines whose beats have both merged
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      engine_ready[i] = pending_allocated[i] && (&pending_merged[i]) && !pending_completed[i];
    end
  end

  // Search from the index after the line served last. With a fixed order,
  // low indices that a run of misses keeps refilling would hold back a merged
  // line, its merge hints and its reserved way for as long as the run lasts.
  always_comb begin
    engine_found = 1'b0;
    engine_next = 4'd0;
    for (int step = LINES; step >= 1; step--) begin
      if (engine_ready[(32'(engine_index) + step) % LINES]) begin
        engine_found = 1'b1;
        engine_next = 4'((32'(engine_index) + step) % LINES);
      end
    end
  end

  assign engine_address = {pending_line[32'(engine_index) % LINES][5:0], pending_way[32'(engine_index) % LINES]};

  // Wait for pending hits before the merge hints, and for every record that
  // carries the index before the line is released.
  assign engine_drained = !((s2_valid && s2_pending && (s2_index == engine_index))
                         || (s3_valid && s3_pending && (s3_index == engine_index))
                         || (s4_valid && s4_pending && (s4_index == engine_index))
                         || (s5_valid && s5_pending && (s5_index == engine_index)));
  assign engine_released = engine_drained
                        && !((s2_valid && s2_mirror && (s2_index == engine_index))
                          || (s3_valid && s3_mirror && (s3_index == engine_index))
                          || (s4_valid && s4_mirror && (s4_index == engine_index))
                          || (s5_valid && s5_mirror && (s5_index == engine_index)));

  // A page is visited only when S4 and S5 hold no write to it, so the delta
  // read here already holds every update whose hint was folded in.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      page_clear[k] = !((s4_valid && (s4_pending || s4_mirror) && (s4_index == engine_index) && (s4_offset == 3'(k)))
                     || (s5_valid && (s5_pending || s5_mirror) && (s5_index == engine_index) && (s5_record[8:6] == 3'(k))));
    end
  end

  // find the pages that would raise no merge hint
  for (genvar k = 0; k < 8; k++) begin : g_page_class
    entry_class u_page_class (
      .entry       (line_read_entry[k]),
      .entry_class (page_class[k])
    );
  end

  // Classify the pages a cycle ahead of the visit to keep the class off the
  // visit path. A page that S5 did not write in that cycle still holds the
  // delta that was classified, and the visit checks S4 and S5 again.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      page_was_quiet[k] <= !response_valid && page_clear[k]
                           && (page_class[k] == pending_fetched_class[32'(engine_index) % LINES][k]);
    end
  end

  assign page_quiet = page_was_quiet & page_clear;

  // Visit the quiet pages that follow the current one in the same cycle. A
  // backlog of eight completed lines then drains in about six cycles per
  // line instead of thirteen, which keeps its last merge hint inside the
  // 64-cycle drain window.
  always_comb begin
    visit_stop = 4'd8;
    for (int k = 7; k >= 0; k--) begin
      if ((3'(k) > engine_page) && !page_quiet[k]) begin
        visit_stop = 4'(k);
      end
    end
  end

  assign visit_clear = page_clear[engine_page];
  assign visit_start = (engine_state == ENGINE_VISIT) && !response_valid && visit_clear && (hint_count <= 1);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      page_visited[k] = visit_start && (4'(k) >= {1'b0, engine_page}) && (4'(k) < visit_stop);
    end
  end

  assign release_fire = (engine_state == ENGINE_RELEASE) && !visit_valid && engine_released;

  // The completion loads the line into the empty write buffers, which
  // drain into the macros whenever S5 leaves a write port idle.
  assign complete_fire = (engine_state == ENGINE_COMPLETE) && !response_valid && (buffer_valid == 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_state <= ENGINE_IDLE;
      engine_index <= 4'd0;
      engine_page <= 3'd0;
      visit_valid <= 1'b0;
    end else begin
      visit_valid <= visit_start;
      case (engine_state)
        ENGINE_IDLE: begin
          if (engine_found) begin
            engine_index <= engine_next;
            engine_state <= ENGINE_COMPLETE;
          end
        end
        ENGINE_COMPLETE: begin
          if (complete_fire) begin
            engine_state <= ENGINE_DRAIN;
          end
        end
        ENGINE_DRAIN: begin
          if (engine_drained) begin
            engine_page <= 3'd0;
            engine_state <= ENGINE_VISIT;
          end
        end
        ENGINE_VISIT: begin
          if (visit_start) begin
            engine_page <= visit_stop[2:0];
            if (visit_stop[3]) begin
              engine_state <= ENGINE_RELEASE;
            end
          end
        end
        ENGINE_RELEASE: begin
          if (release_fire) begin
            engine_state <= ENGINE_IDLE;
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (visit_start) begin
      visit_entry <= line_read_entry[engine_page];
      visit_fetched_class <= pending_fetched_class[32'(engine_index) % LINES][engine_page];
      visit_page <= {pending_line[32'(engine_index) % LINES], engine_page};
    end
  end

  entry_summary u_visit_summary (
    .entry       (visit_entry),
    .entry_class (visit_class),
    .owner       (visit_owner),
    .total       (visit_total)
  );

  assign merge_hint_valid = visit_valid && (visit_class != visit_fetched_class);
  assign merge_hint = {visit_page, visit_fetched_class, visit_class, visit_owner, visit_total};

  // ------------------------------------------------------------------
  // entry macros and their write buffers

  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic s5_here;
    logic load;

    assign s5_here = s5_macro_write && (s5_record[8:6] == 3'(m));

    // An S5 write at the completion address is newer than the line being
    // completed, so that word is not buffered.
    assign load = complete_fire && !(s5_here && (s5_address == engine_address));

    always_comb begin
      macro_write_enable[m] = s5_here || buffer_valid[m];
      macro_write_address[m] = s5_here ? s5_address : buffer_address[m];
      macro_write_data[m] = s5_here ? s5_value : buffer_entry[m];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_valid[m] <= 1'b0;
      end else if (load) begin
        buffer_valid[m] <= 1'b1;
      end else if (s5_here) begin
        if (buffer_address[m] == s5_address) begin
          buffer_valid[m] <= 1'b0;
        end
      end else begin
        buffer_valid[m] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        buffer_address[m] <= engine_address;
        buffer_entry[m] <= line_read_entry[m];
      end
    end

    entry_ram u_entry_ram (
      .clk           (clk),
      .read_enable   (macro_read_enable[m]),
      .read_address  (macro_read_address[m]),
      .read_data     (macro_read_data[m]),
      .write_enable  (macro_write_enable[m]),
      .write_address (macro_write_address[m]),
      .write_data    (macro_write_data[m])
    );
  end

  // ------------------------------------------------------------------
  // cache state updates

  logic [5:0] engine_set;
  logic       engine_way;
  logic [5:0] flush_set;
  logic       flush_way;
  logic       flush_invalidate;

  assign engine_set = pending_line[32'(engine_index) % LINES][5:0];
  assign engine_way = pending_way[32'(engine_index) % LINES];
  assign flush_set = flush_position[6:1];
  assign flush_way = flush_position[0];

  for (genvar s = 0; s < SETS; s++) begin : g_set
    for (genvar w = 0; w < 2; w++) begin : g_way
      always_ff @(posedge clk) begin
        if (rst) begin
          line_valid[s][w] <= 1'b0;
          line_dirty[s][w] <= 1'b0;
          line_reserved[s][w] <= 1'b0;
        end else begin
          if (flush_invalidate && (flush_set == 6'(s)) && (flush_way == 1'(w))) begin
            line_valid[s][w] <= 1'b0;
            line_dirty[s][w] <= 1'b0;
          end else if (s1_allocate && s1_set_select[s] && (s1_victim == 1'(w))) begin
            line_valid[s][w] <= 1'b0;
            line_dirty[s][w] <= 1'b0;
          end else if (complete_fire && (engine_set == 6'(s)) && (engine_way == 1'(w))) begin
            line_valid[s][w] <= 1'b1;
            line_dirty[s][w] <= 1'b1;
          end else if (s2_valid && s2_hit && (s2_record[14:9] == 6'(s)) && (s2_way == 1'(w))) begin
            line_dirty[s][w] <= 1'b1;
          end
          if (s1_allocate && s1_set_select[s] && (s1_victim == 1'(w))) begin
            line_reserved[s][w] <= 1'b1;
          end else if (release_fire && (engine_set == 6'(s)) && (engine_way == 1'(w))) begin
            line_reserved[s][w] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        line_lru[s] <= 1'b0;
      end else if (s1_accept && s1_set_select[s]) begin
        if (s1_tag_hit) begin
          line_lru[s] <= !s1_hit_way;
        end else if (s1_miss) begin
          line_lru[s] <= !s1_victim;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // flush

  logic pipeline_empty;
  logic flush_quiet;
  logic flush_dirty;
  logic flush_last;
  logic flush_push;

  assign pipeline_empty = !(s1_valid || s2_valid || s3_valid || s4_valid || s5_valid);
  assign flush_quiet = pipeline_empty && !replay_valid && (pending_allocated == '0) && !merge_valid && !stage_valid && !result_valid
                       && (engine_state == ENGINE_IDLE) && !visit_valid && (buffer_valid == 8'd0);
  assign flush_active = (flush_state != FLUSH_IDLE);
  assign flush_dirty = line_valid[flush_set][flush_way] && line_dirty[flush_set][flush_way];
  assign flush_last = (flush_position == 7'h7F);
  assign flush_push = (flush_state == FLUSH_WRITE);
  assign flush_invalidate = ((flush_state == FLUSH_READ) && !flush_dirty) || flush_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state <= FLUSH_IDLE;
      flush_position <= 7'd0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_request) begin
            flush_state <= FLUSH_WAIT;
          end
        end
        FLUSH_WAIT: begin
          flush_position <= 7'd0;
          if (flush_quiet) begin
            flush_state <= FLUSH_READ;
          end
        end
        FLUSH_READ: begin
          if (flush_dirty) begin
            if (32'(request_count) < REQUEST_SLOTS) begin
              flush_state <= FLUSH_WRITE;
            end
          end else if (flush_last) begin
            flush_state <= FLUSH_DRAIN;
          end else begin
            flush_position <= flush_position + 7'd1;
          end
        end
        FLUSH_WRITE: begin
          if (flush_last) begin
            flush_state <= FLUSH_DRAIN;
          end else begin
            flush_position <= flush_position + 7'd1;
            flush_state <= FLUSH_READ;
          end
        end
        FLUSH_DRAIN: begin
          if (!request_busy) begin
            flush_done <= 1'b1;
            flush_state <= FLUSH_IDLE;
          end
        end
        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // request and hint queues

  always_comb begin
    if (flush_push) begin
      request_push = 1'b1;
      request_push_write = 1'b1;
      request_push_fill = 1'b0;
      request_push_write_line = {(flush_way ? tag_read_data[53:27] : tag_read_data[26:0]), flush_set};
      request_push_fill_line = 33'd0;
      request_push_index = 4'd0;
      request_push_data = macro_read_data;
    end else begin
      request_push = s4_valid && s4_miss;
      request_push_write = s4_victim_dirty;
      request_push_fill = 1'b1;
      request_push_write_line = s4_victim_line;
      request_push_fill_line = s4_record[41:9];
      request_push_index = s4_index;
      request_push_data = s4_victim_final;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_writeback <= 1'b0;
    end else begin
      event_writeback <= request_push && request_push_write;
    end
  end

  slice_request_queue #(
    .DEPTH (REQUEST_SLOTS)
  ) u_request_queue (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .push            (request_push),
    .push_write      (request_push_write),
    .push_fill       (request_push_fill),
    .push_write_line (request_push_write_line),
    .push_fill_line  (request_push_fill_line),
    .push_index      (request_push_index),
    .push_data       (request_push_data),
    .credit_return   (request_credit_in),
    .count           (request_count),
    .busy            (request_busy),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_line        (req_line),
    .req_index       (req_index),
    .req_beat        (req_beat),
    .req_data        (req_data)
  );

  slice_hint_queue #(
    .DEPTH (HINT_SLOTS)
  ) u_hint_queue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .first_valid   (merge_hint_valid),
    .first_data    (merge_hint),
    .second_valid  (record_hint_valid),
    .second_data   (record_hint),
    .credit_return (hint_credit_in),
    .count         (hint_count),
    .hint_valid    (hint_valid),
    .hint_data     (hint_data)
  );

  // The scan inputs wait for stitching, and the tag word's top bits and the
  // old owner are not needed.
  logic unused_inputs;

  assign unused_inputs = &{1'b0, scan_in, tag_read_data[63:54], s4_old_owner};

  // ------------------------------------------------------------------
  // invariants

  // Judge only after the first reset edge, since the state is random before
  // it. The flag takes its zero from the declaration, which a random start
  // state does not overwrite.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // check the queue, the indices and the beats
  input_queue_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
    32'(waiting_count) <= INPUT_SLOTS);

  request_index_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
    req_valid |-> (32'(req_index) < LINES));

  allocation_takes_free_index: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
    s1_allocate |-> !pending_allocated[32'(s1_free_index) % LINES]);

  beat_merged_once: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
    result_valid |-> !pending_merged[32'(result_index) % LINES][result_beat]);

  // A completed line marks its way dirty, and only an eviction or a flush
  // clears it, so a valid way is always dirty.
  for (genvar s = 0; s < SETS; s++) begin : g_set_check
    for (genvar w = 0; w < 2; w++) begin : g_way_check
      valid_way_dirty: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
        line_valid[s][w] |-> line_dirty[s][w]);
    end
  end

  // check each pending line against the cache state and the other lines
  for (genvar i = 0; i < LINES; i++) begin : g_line_check
    logic [5:0] check_set;
    logic       check_way;

    assign check_set = pending_line[i][5:0];
    assign check_way = pending_way[i];

    pending_way_reserved: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
      pending_allocated[i] |-> line_reserved[check_set][check_way]);

    pending_way_invalid: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
      (pending_allocated[i] && !pending_completed[i]) |-> !line_valid[check_set][check_way]);

    for (genvar j = i + 1; j < LINES; j++) begin : g_pair_check
      pending_lines_distinct: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
        (pending_allocated[i] && pending_allocated[j]) |-> (pending_line[i] != pending_line[j]));

      pending_ways_distinct: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
        (pending_allocated[i] && pending_allocated[j]) |-> ((check_set != pending_line[j][5:0]) || (check_way != pending_way[j])));
    end
  end

endmodule
