// Slice testbench entry model
package slice_tb_pkg;

  localparam int REC_CREDITS = hat_pkg::REC_CREDITS;
  localparam int REQ_CREDITS = hat_pkg::REQ_CREDITS;
  localparam int HINT_CREDITS = hat_pkg::HINT_CREDITS;
  localparam int PENDING_LINES = 8;

  localparam int COUNT_MAX = 2047;
  localparam int TOTAL_MAX = 24'hFF_FFFF;
  localparam int HINT_TOTAL_MAX = 20'hF_FFFF;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] OP_NONE = 2'd3;

  localparam logic [1:0] CLASS_COLD = 2'd0;
  localparam logic [1:0] CLASS_OWNED = 2'd1;
  localparam logic [1:0] CLASS_SHARED = 2'd2;

  typedef logic [63:0] entry_t;

  // one request beat on its way through the spine to the table port
  typedef struct packed {
    longint unsigned sent;
    longint unsigned left;
    logic            write;
    logic [32:0]     line;
    logic [3:0]      index;
    logic            beat;
  } port_beat_t;

  // slot fields
  function automatic logic [3:0] slot_host(entry_t entry, int slot);
    return entry[15*slot+11 +: 4];
  endfunction

  function automatic logic [10:0] slot_count(entry_t entry, int slot);
    return entry[15*slot +: 11];
  endfunction

  function automatic entry_t set_slot(entry_t entry, int slot, logic [3:0] host, logic [10:0] count);
    entry_t result;
    result = entry;
    result[15*slot +: 15] = {host, count};
    return result;
  endfunction

  // folded fields
  function automatic logic [15:0] folded_hosts(entry_t entry);
    return entry[15:0];
  endfunction

  function automatic int unsigned folded_total(entry_t entry);
    return int'(entry[39:16]);
  endfunction

  function automatic entry_t make_folded(logic [15:0] hosts, longint unsigned total);
    entry_t result;
    result = '0;
    result[63] = 1'b1;
    result[15:0] = hosts;
    result[39:16] = 24'((total > TOTAL_MAX) ? TOTAL_MAX : total);
    return result;
  endfunction

  function automatic int used_slots(entry_t entry);
    int used;
    used = 0;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_count(entry, slot) != 0) begin
        used++;
      end
    end
    return used;
  endfunction

  function automatic logic [1:0] entry_class(entry_t entry);
    int used;
    if (entry[63]) begin
      return CLASS_SHARED;
    end
    used = used_slots(entry);
    if (used == 0) begin
      return CLASS_COLD;
    end
    if (used == 1) begin
      return CLASS_OWNED;
    end
    return CLASS_SHARED;
  endfunction

  // access total, unsaturated for slot form
  function automatic int unsigned entry_total(entry_t entry);
    int unsigned total;
    if (entry[63]) begin
      return folded_total(entry);
    end
    total = 0;
    for (int slot = 0; slot < 4; slot++) begin
      total += slot_count(entry, slot);
    end
    return total;
  endfunction

  function automatic logic [3:0] owner_host(entry_t entry);
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_count(entry, slot) != 0) begin
        return slot_host(entry, slot);
      end
    end
    return 4'd0;
  endfunction

  function automatic logic [10:0] host_count(entry_t entry, logic [3:0] host);
    if (entry[63]) begin
      return 11'd0;
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_count(entry, slot) != 0 && slot_host(entry, slot) == host) begin
        return slot_count(entry, slot);
      end
    end
    return 11'd0;
  endfunction

  // absolute entries keep bits 62:60 clear, and folded ones 62:40
  function automatic bit entry_well_formed(entry_t entry);
    if (entry[63]) begin
      return entry[62:40] == '0;
    end
    if (entry[62:60] != '0) begin
      return 1'b0;
    end
    for (int slot = 0; slot < 4; slot++) begin
      for (int other = slot + 1; other < 4; other++) begin
        if (slot_count(entry, slot) != 0 && slot_count(entry, other) != 0 &&
            slot_host(entry, slot) == slot_host(entry, other)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // one counted access by one host
  function automatic entry_t entry_access(entry_t entry, logic [3:0] host);
    logic [15:0] hosts;
    int unsigned total;
    if (entry[63]) begin
      return make_folded(folded_hosts(entry) | (16'd1 << host), longint'(folded_total(entry)) + 1);
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_count(entry, slot) != 0 && slot_host(entry, slot) == host) begin
        if (slot_count(entry, slot) == COUNT_MAX) begin
          return entry;
        end
        return set_slot(entry, slot, host, slot_count(entry, slot) + 11'd1);
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_count(entry, slot) == 0) begin
        return set_slot(entry, slot, host, 11'd1);
      end
    end
    hosts = 16'd1 << host;
    total = 1;
    for (int slot = 0; slot < 4; slot++) begin
      hosts |= 16'd1 << slot_host(entry, slot);
      total += slot_count(entry, slot);
    end
    return make_folded(hosts, longint'(total));
  endfunction

  // one record applied to an absolute entry
  function automatic entry_t entry_record(entry_t entry, logic [3:0] host, logic [1:0] op);
    if (op == OP_CLEAR) begin
      return '0;
    end
    return entry_access(entry, host);
  endfunction

  // hint fields
  function automatic logic [35:0] hint_page(logic [63:0] hint);
    return hint[63:28];
  endfunction

  function automatic logic [1:0] hint_old(logic [63:0] hint);
    return hint[27:26];
  endfunction

  function automatic logic [1:0] hint_new(logic [63:0] hint);
    return hint[25:24];
  endfunction

  function automatic logic [3:0] hint_host(logic [63:0] hint);
    return hint[23:20];
  endfunction

  function automatic int unsigned hint_total(logic [63:0] hint);
    return int'(hint[19:0]);
  endfunction

  // record fields
  function automatic logic [41:0] make_record(logic [35:0] page, logic [3:0] host, logic [1:0] op);
    return {page, host, op};
  endfunction

  function automatic logic [35:0] page_of(logic [32:0] line, int offset);
    return {line, 3'(offset)};
  endfunction

  function automatic logic [5:0] set_of(logic [32:0] line);
    return line[5:0];
  endfunction

endpackage
