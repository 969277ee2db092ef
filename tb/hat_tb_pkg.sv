// Restharrow-HAT testbench package
package hat_tb_pkg;

  localparam int HEADS = 8;
  localparam int SLICES = 8;
  localparam int COUNT_MAX = 2047;
  localparam longint TOTAL_MAX = (64'd1 << 24) - 1;
  localparam longint HINT_TOTAL_MAX = (64'd1 << 20) - 1;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] OP_DROP = 2'd3;

  localparam logic [1:0] CLASS_COLD = 2'd0;
  localparam logic [1:0] CLASS_OWNED = 2'd1;
  localparam logic [1:0] CLASS_SHARED = 2'd2;

  // The rules live in a class, because Verilator inlines plain functions at every call site.
  class rules;

    // record fields
    static function logic [49:0] make_record(logic [35:0] page, logic [3:0] host, logic [7:0] tenant,
                                                logic [1:0] op);
      return {page, host, tenant, op};
    endfunction

    static function logic [35:0] record_page(logic [49:0] record);
      return record[49:14];
    endfunction

    static function logic [3:0] record_host(logic [49:0] record);
      return record[13:10];
    endfunction

    static function logic [7:0] record_tenant(logic [49:0] record);
      return record[9:2];
    endfunction

    static function logic [1:0] record_op(logic [49:0] record);
      return record[1:0];
    endfunction

    // line, slice and set of a page
    static function logic [32:0] page_line(logic [35:0] page);
      return page[35:3];
    endfunction

    static function int line_slice(logic [32:0] line);
      logic [2:0] hash;
      hash = '0;
      for (int group = 0; group < 11; group++) begin
        hash ^= line[3*group +: 3];
      end
      return int'(hash);
    endfunction

    static function int page_slice(logic [35:0] page);
      return line_slice(page[35:3]);
    endfunction

    static function int line_set(logic [32:0] line);
      return int'(line[5:0]);
    endfunction

    // build a line of a given slice and set, distinct for distinct seeds
    static function logic [32:0] make_line(int slice, int set, int unsigned seed);
      logic [32:0] line;
      line = '0;
      line[5:0] = set[5:0];
      line[32:9] = seed[23:0];
      line[8:6] = 3'(line_slice(line)) ^ slice[2:0];
      return line;
    endfunction

    static function logic [35:0] make_page(logic [32:0] line, int offset);
      return {line, offset[2:0]};
    endfunction

    // slot fields of an entry
    static function logic [3:0] slot_host(logic [63:0] entry, int slot);
      return entry[15*slot+11 +: 4];
    endfunction

    static function int slot_count(logic [63:0] entry, int slot);
      return int'(entry[15*slot +: 11]);
    endfunction

    static function logic [63:0] slot_entry(logic [3:0] host0, int count0, logic [3:0] host1, int count1,
                                               logic [3:0] host2, int count2, logic [3:0] host3, int count3);
      logic [63:0] entry;
      entry = '0;
      entry[14:0] = {host0, count0[10:0]};
      entry[29:15] = {host1, count1[10:0]};
      entry[44:30] = {host2, count2[10:0]};
      entry[59:45] = {host3, count3[10:0]};
      return entry;
    endfunction

    static function logic [63:0] folded_entry(logic [15:0] bitmap, longint total);
      logic [63:0] entry;
      entry = '0;
      entry[63] = 1'b1;
      entry[15:0] = bitmap;
      entry[39:16] = total[23:0];
      return entry;
    endfunction

    static function logic [1:0] entry_class(logic [63:0] entry);
      int used;
      if (entry[63]) begin
        return CLASS_SHARED;
      end
      used = 0;
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_count(entry, slot) != 0) begin
          used++;
        end
      end
      if (used == 0) begin
        return CLASS_COLD;
      end
      return (used == 1) ? CLASS_OWNED : CLASS_SHARED;
    endfunction

    static function longint entry_total(logic [63:0] entry);
      longint total;
      if (entry[63]) begin
        return longint'(entry[39:16]);
      end
      total = 0;
      for (int slot = 0; slot < 4; slot++) begin
        total += slot_count(entry, slot);
      end
      return total;
    endfunction

    // apply one counted access
    static function logic [63:0] entry_update(logic [63:0] entry, logic [3:0] host);
      logic [63:0] result;
      logic [15:0] bitmap;
      longint total;
      result = entry;
      if (entry[63]) begin
        total = longint'(entry[39:16]) + 1;
        result[15:0] = entry[15:0] | (16'd1 << host);
        result[39:16] = (total > TOTAL_MAX) ? 24'hFF_FFFF : total[23:0];
        return result;
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_count(entry, slot) != 0 && slot_host(entry, slot) == host) begin
          if (slot_count(entry, slot) < COUNT_MAX) begin
            result[15*slot +: 11] = entry[15*slot +: 11] + 11'd1;
          end
          return result;
        end
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_count(entry, slot) == 0) begin
          result[15*slot +: 15] = {host, 11'd1};
          return result;
        end
      end
      bitmap = 16'd1 << host;
      for (int slot = 0; slot < 4; slot++) begin
        bitmap |= 16'd1 << slot_host(entry, slot);
      end
      return folded_entry(bitmap, entry_total(entry) + 1);
    endfunction

    // merge a delta into a fetched entry
    static function logic [63:0] entry_merge(logic [63:0] delta, logic [63:0] fetched);
      logic [63:0] result;
      logic [15:0] bitmap;
      longint total;
      bit placed;
      if (delta[62]) begin
        result = delta;
        result[62] = 1'b0;
        return result;
      end
      if (delta[63]) begin
        bitmap = delta[15:0];
        total = longint'(delta[39:16]);
        if (fetched[63]) begin
          bitmap |= fetched[15:0];
          total += longint'(fetched[39:16]);
        end else begin
          for (int slot = 0; slot < 4; slot++) begin
            if (slot_count(fetched, slot) != 0) begin
              bitmap[slot_host(fetched, slot)] = 1'b1;
              total += slot_count(fetched, slot);
            end
          end
        end
        return folded_entry(bitmap, (total > TOTAL_MAX) ? TOTAL_MAX : total);
      end

      // fold with every count added in full
      bitmap = '0;
      total = 0;
      if (fetched[63]) begin
        bitmap = fetched[15:0];
        total = longint'(fetched[39:16]);
      end else begin
        for (int slot = 0; slot < 4; slot++) begin
          if (slot_count(fetched, slot) != 0) begin
            bitmap[slot_host(fetched, slot)] = 1'b1;
            total += slot_count(fetched, slot);
          end
        end
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_count(delta, slot) != 0) begin
          bitmap[slot_host(delta, slot)] = 1'b1;
          total += slot_count(delta, slot);
        end
      end
      if (fetched[63] || $countones(bitmap) > 4) begin
        return folded_entry(bitmap, (total > TOTAL_MAX) ? TOTAL_MAX : total);
      end

      result = fetched;
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_count(delta, slot) != 0) begin
          if (result[63]) begin
            result[slot_host(delta, slot)] = 1'b1;
            total = longint'(result[39:16]) + slot_count(delta, slot);
            result[39:16] = (total > TOTAL_MAX) ? 24'hFF_FFFF : total[23:0];
            continue;
          end
          placed = 0;
          for (int other = 0; other < 4 && !placed; other++) begin
            if (slot_count(result, other) != 0 && slot_host(result, other) == slot_host(delta, slot)) begin
              total = slot_count(result, other) + slot_count(delta, slot);
              result[15*other +: 11] = (total > COUNT_MAX) ? 11'd2047 : total[10:0];
              placed = 1;
            end
          end
          for (int other = 0; other < 4 && !placed; other++) begin
            if (slot_count(result, other) == 0) begin
              result[15*other +: 15] = delta[15*slot +: 15];
              placed = 1;
            end
          end
          if (!placed) begin
            bitmap = 16'd1 << slot_host(delta, slot);
            for (int other = 0; other < 4; other++) begin
              bitmap[slot_host(result, other)] = 1'b1;
            end
            result = folded_entry(bitmap, entry_total(result) + slot_count(delta, slot));
          end
        end
      end
      return result;
    endfunction

    // check the bits that every absolute entry must have
    static function string entry_format_error(logic [63:0] entry);
      logic [15:0] seen;
      bit gap;
      if (entry[63]) begin
        if (entry[62:40] != '0) begin
          return "folded entry with bits 62:40 set";
        end
        return "";
      end
      if (entry[62:60] != '0) begin
        return "slot entry with bits 62:60 set";
      end
      seen = '0;
      gap = 0;
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_count(entry, slot) == 0) begin
          gap = 1;
          if (slot_host(entry, slot) != 0) begin
            return $sformatf("empty slot %0d with a host", slot);
          end
        end else begin
          if (gap) begin
            return $sformatf("slot %0d used after an empty slot", slot);
          end
          if (seen[slot_host(entry, slot)]) begin
            return $sformatf("host %0d in two slots", slot_host(entry, slot));
          end
          seen[slot_host(entry, slot)] = 1'b1;
        end
      end
      return "";
    endfunction

    static function string entry_text(logic [63:0] entry);
      string text;
      if (entry[63]) begin
        return $sformatf("folded{hosts %04h total %0d}", entry[15:0], entry[39:16]);
      end
      text = "slots{";
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_count(entry, slot) != 0) begin
          text = {text, $sformatf(" %0d:%0d", slot_host(entry, slot), slot_count(entry, slot))};
        end
      end
      return {text, " }"};
    endfunction

    // hint fields
    static function logic [35:0] hint_page(logic [63:0] hint);
      return hint[63:28];
    endfunction

    static function logic [1:0] hint_old(logic [63:0] hint);
      return hint[27:26];
    endfunction

    static function logic [1:0] hint_new(logic [63:0] hint);
      return hint[25:24];
    endfunction

    static function logic [3:0] hint_host(logic [63:0] hint);
      return hint[23:20];
    endfunction

    static function longint hint_total(logic [63:0] hint);
      return longint'(hint[19:0]);
    endfunction

    static function string hint_text(logic [63:0] hint);
      return $sformatf("page %09h class %0d->%0d host %0d total %0d", hint[63:28], hint[27:26], hint[25:24],
                       hint[23:20], hint[19:0]);
    endfunction

    static function logic [63:0] make_hint(logic [35:0] page, logic [1:0] old_class, logic [1:0] new_class,
                                              logic [3:0] host, longint total);
      longint capped;
      capped = (total > HINT_TOTAL_MAX) ? HINT_TOTAL_MAX : total;
      return {page, old_class, new_class, host, capped[19:0]};
    endfunction

  endclass

  // the same rules as plain functions
  function automatic logic [49:0] make_record(logic [35:0] page, logic [3:0] host, logic [7:0] tenant,
                                              logic [1:0] op);
    return rules::make_record(page, host, tenant, op);
  endfunction

  function automatic logic [35:0] record_page(logic [49:0] record);
    return rules::record_page(record);
  endfunction

  function automatic logic [3:0] record_host(logic [49:0] record);
    return rules::record_host(record);
  endfunction

  function automatic logic [7:0] record_tenant(logic [49:0] record);
    return rules::record_tenant(record);
  endfunction

  function automatic logic [1:0] record_op(logic [49:0] record);
    return rules::record_op(record);
  endfunction

  function automatic logic [32:0] page_line(logic [35:0] page);
    return rules::page_line(page);
  endfunction

  function automatic int line_slice(logic [32:0] line);
    return rules::line_slice(line);
  endfunction

  function automatic int page_slice(logic [35:0] page);
    return rules::page_slice(page);
  endfunction

  function automatic int line_set(logic [32:0] line);
    return rules::line_set(line);
  endfunction

  function automatic logic [32:0] make_line(int slice, int set, int unsigned seed);
    return rules::make_line(slice, set, seed);
  endfunction

  function automatic logic [35:0] make_page(logic [32:0] line, int offset);
    return rules::make_page(line, offset);
  endfunction

  function automatic logic [3:0] slot_host(logic [63:0] entry, int slot);
    return rules::slot_host(entry, slot);
  endfunction

  function automatic int slot_count(logic [63:0] entry, int slot);
    return rules::slot_count(entry, slot);
  endfunction

  function automatic logic [63:0] slot_entry(logic [3:0] host0, int count0, logic [3:0] host1, int count1,
                                             logic [3:0] host2, int count2, logic [3:0] host3, int count3);
    return rules::slot_entry(host0, count0, host1, count1, host2, count2, host3, count3);
  endfunction

  function automatic logic [63:0] folded_entry(logic [15:0] bitmap, longint total);
    return rules::folded_entry(bitmap, total);
  endfunction

  function automatic logic [1:0] entry_class(logic [63:0] entry);
    return rules::entry_class(entry);
  endfunction

  function automatic longint entry_total(logic [63:0] entry);
    return rules::entry_total(entry);
  endfunction

  function automatic logic [63:0] entry_update(logic [63:0] entry, logic [3:0] host);
    return rules::entry_update(entry, host);
  endfunction

  function automatic logic [63:0] entry_merge(logic [63:0] delta, logic [63:0] fetched);
    return rules::entry_merge(delta, fetched);
  endfunction

  function automatic string entry_format_error(logic [63:0] entry);
    return rules::entry_format_error(entry);
  endfunction

  function automatic string entry_text(logic [63:0] entry);
    return rules::entry_text(entry);
  endfunction

  function automatic logic [35:0] hint_page(logic [63:0] hint);
    return rules::hint_page(hint);
  endfunction

  function automatic logic [1:0] hint_old(logic [63:0] hint);
    return rules::hint_old(hint);
  endfunction

  function automatic logic [1:0] hint_new(logic [63:0] hint);
    return rules::hint_new(hint);
  endfunction

  function automatic logic [3:0] hint_host(logic [63:0] hint);
    return rules::hint_host(hint);
  endfunction

  function automatic longint hint_total(logic [63:0] hint);
    return rules::hint_total(hint);
  endfunction

  function automatic string hint_text(logic [63:0] hint);
    return rules::hint_text(hint);
  endfunction

  function automatic logic [63:0] make_hint(logic [35:0] page, logic [1:0] old_class, logic [1:0] new_class,
                                            logic [3:0] host, longint total);
    return rules::make_hint(page, old_class, new_class, host, total);
  endfunction

  // reference state of one page
  //
  // Slot counts are exact, so they are kept per host. A folded total depends on when fills return,
  // so only its bounds are kept: at least the per-host counts saturated at 2047 each, at most every
  // counted access since the last clear.
  class page_state;
    logic [35:0] page;
    bit          folded;
    logic [15:0] hosts;
    int          count [16];
    longint      low_base;
    longint      high_base;
    longint      accesses;
    longint      peak_total;
    logic [15:0] hosts_ever;
    logic [7:0]  head_mask;
    logic [63:0] one_by_one;
    logic [1:0]  hinted_class;
    int          hints;
    int          class_changes;
    longint      last_record_cycle;
    logic [63:0] last_hint;
    longint      last_hint_cycle;

    function new(logic [35:0] page_number, logic [63:0] start);
      page = page_number;
      hints = 0;
      class_changes = 0;
      last_record_cycle = 0;
      last_hint = '0;
      last_hint_cycle = 0;
      head_mask = '0;
      hosts_ever = '0;
      peak_total = 0;
      reload(start);
    endfunction

    // take the entry as the starting point, after a preload or a core reset
    function void reload(logic [63:0] start);
      restart(start);
      hinted_class = entry_class(start);
    endfunction

    function void restart(logic [63:0] start);
      folded = start[63];
      hosts = '0;
      low_base = 0;
      high_base = 0;
      accesses = 0;
      for (int host = 0; host < 16; host++) begin
        count[host] = 0;
      end
      if (start[63]) begin
        hosts = start[15:0];
        low_base = longint'(start[39:16]);
        high_base = low_base;
      end else begin
        for (int slot = 0; slot < 4; slot++) begin
          if (slot_count(start, slot) != 0) begin
            hosts[slot_host(start, slot)] = 1'b1;
            count[slot_host(start, slot)] = slot_count(start, slot);
            high_base += slot_count(start, slot);
          end
        end
      end
      hosts_ever |= hosts;
      if (high_base > peak_total) begin
        peak_total = high_base;
      end
      one_by_one = start;
    endfunction

    function logic [1:0] class_now();
      int used;
      if (folded) begin
        return CLASS_SHARED;
      end
      used = $countones(hosts);
      if (used == 0) begin
        return CLASS_COLD;
      end
      return (used == 1) ? CLASS_OWNED : CLASS_SHARED;
    endfunction

    function longint low_total();
      longint total;
      total = low_base;
      for (int host = 0; host < 16; host++) begin
        total += count[host];
      end
      return (total > TOTAL_MAX) ? TOTAL_MAX : total;
    endfunction

    function longint high_total();
      longint total;
      total = high_base + accesses;
      return (total > TOTAL_MAX) ? TOTAL_MAX : total;
    endfunction

    // count an access, and return 1 when the class changes
    function bit access(logic [3:0] host);
      logic [1:0] previous;
      previous = class_now();
      hosts[host] = 1'b1;
      hosts_ever[host] = 1'b1;
      if (count[host] < COUNT_MAX) begin
        count[host]++;
      end
      accesses++;
      if ($countones(hosts) > 4) begin
        folded = 1;
      end
      if (high_total() > peak_total) begin
        peak_total = high_total();
      end
      one_by_one = entry_update(one_by_one, host);
      if (class_now() != previous) begin
        class_changes++;
        return 1;
      end
      return 0;
    endfunction

    function bit clear();
      logic [1:0] previous;
      previous = class_now();
      restart(64'd0);
      if (previous != CLASS_COLD) begin
        class_changes++;
        return 1;
      end
      return 0;
    endfunction

    // compare a table entry, and return an empty string on a match
    function string compare(logic [63:0] entry);
      string problem;
      int used;
      problem = entry_format_error(entry);
      if (problem != "") begin
        return problem;
      end
      if (entry[63] != folded) begin
        return folded ? "slot entry where a folded one was expected" : "folded entry where slots were expected";
      end
      if (folded) begin
        if (entry[15:0] != hosts) begin
          return $sformatf("host bitmap %04h, expected %04h", entry[15:0], hosts);
        end
        if (longint'(entry[39:16]) < low_total() || longint'(entry[39:16]) > high_total()) begin
          return $sformatf("total %0d outside %0d..%0d", entry[39:16], low_total(), high_total());
        end
        return "";
      end
      used = 0;
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_count(entry, slot) != 0) begin
          used++;
          if (!hosts[slot_host(entry, slot)]) begin
            return $sformatf("host %0d present but never counted", slot_host(entry, slot));
          end
          if (slot_count(entry, slot) != count[slot_host(entry, slot)]) begin
            return $sformatf("host %0d count %0d, expected %0d", slot_host(entry, slot), slot_count(entry, slot),
                             count[slot_host(entry, slot)]);
          end
        end
      end
      if (used != $countones(hosts)) begin
        return $sformatf("%0d slots used, expected %0d", used, $countones(hosts));
      end
      return "";
    endfunction

    function string expected_text();
      string text;
      if (folded) begin
        return $sformatf("folded{hosts %04h total %0d..%0d}", hosts, low_total(), high_total());
      end
      text = "slots{";
      for (int host = 0; host < 16; host++) begin
        if (hosts[host]) begin
          text = {text, $sformatf(" %0d:%0d", host, count[host])};
        end
      end
      return {text, " }"};
    endfunction
  endclass

  // fill read waiting at the table model
  class fill_read;
    logic [6:0]   tag;
    logic [32:0]  line;
    logic [511:0] data;
    longint       due;
    bit           beat_sent [2];
    int           first_beat;
    longint       second_due;
  endclass

  // response beat queued at the table model
  class response_beat;
    logic [6:0]   tag;
    logic         beat;
    logic [255:0] data;
    longint       due;
    bit           stale;
  endclass

endpackage
