-- Slice pipeline, cycle by cycle

const
  LINES: 3;
  WAYS: 2;
  PENDING_LINES: 2;
  PAGES: 2;
  HOSTS: 2;
  COUNT_MAX: 3;
  HINT_SLOTS: 1;
  RECORD_LIMIT: 3;
  FIX_C1: true;
  FIX_C2: true;
  FIX_C4: true;
  PAGE_BYPASS: false;

type
  LineId: 0..LINES-1;
  WayId: 0..WAYS-1;
  IndexId: 0..PENDING_LINES-1;
  PageId: 0..PAGES-1;
  HostId: 0..HOSTS-1;
  OpId: 0..HOSTS;
  Count: 0..COUNT_MAX;
  Class: 0..2;

  Entry: record
    count: array [HostId] of Count;
    cleared: boolean;
  end;

  Line: array [PageId] of Entry;

  Kind: enum { HIT, PENDING_HIT, MISS };

  Stage: record
    valid: boolean;
    line: LineId;
    page: PageId;
    op: OpId;
    cam: 0..PENDING_LINES;
    kind: Kind;
    index: IndexId;
    way: WayId;
    value: Entry;
    absolute: boolean;
    expect: Entry;
    hint: boolean;
    old_class: Class;
    victim: boolean;
    victim_dirty: boolean;
    victim_line: LineId;
    victim_data: Line;
    victim_expect: Line;
  end;

  Way: record
    valid: boolean;
    reserved: boolean;
    dirty: boolean;
    line: LineId;
  end;

  Pending: record
    busy: boolean;
    line: LineId;
    way: WayId;
    issued: boolean;
    complete: boolean;
    got: array [PageId] of boolean;
    delta: Line;
    fetched: Line;
    owed: array [PageId] of boolean;
    owed_class: array [PageId] of Class;
  end;

  Buffer: record
    valid: boolean;
    way: WayId;
    data: Entry;
  end;

var
  s0: Stage;
  s1: Stage;
  s2: Stage;
  s3: Stage;
  s4: Stage;
  s5: Stage;
  ways: array [WayId] of Way;
  macros: array [PageId] of array [WayId] of Entry;
  buffers: array [PageId] of Buffer;
  pending: array [IndexId] of Pending;
  table: array [LineId] of Line;
  expected: array [LineId] of Line;
  hinted: array [LineId] of array [PageId] of Class;
  hints_queued: 0..HINT_SLOTS;
  records_left: 0..RECORD_LIMIT;
  finished: boolean;

-- entries

function zero_entry(cleared: boolean): Entry;
var result: Entry;
begin
  for h: HostId do
    result.count[h] := 0;
  endfor;
  result.cleared := cleared;
  return result;
end;

function apply(entry: Entry; op: OpId; is_delta: boolean): Entry;
var result: Entry;
begin
  result := entry;
  if op = HOSTS then
    result := zero_entry(is_delta);
  elsif result.count[op] < COUNT_MAX then
    result.count[op] := result.count[op] + 1;
  endif;
  return result;
end;

function merge(fetched: Entry; delta: Entry): Entry;
var result: Entry;
begin
  if delta.cleared then
    result := delta;
    result.cleared := false;
    return result;
  endif;
  for h: HostId do
    if fetched.count[h] + delta.count[h] > COUNT_MAX then
      result.count[h] := COUNT_MAX;
    else
      result.count[h] := fetched.count[h] + delta.count[h];
    endif;
  endfor;
  result.cleared := false;
  return result;
end;

function class_of(entry: Entry): Class;
var used: 0..HOSTS;
begin
  used := 0;
  for h: HostId do
    if entry.count[h] > 0 then
      used := used + 1;
    endif;
  endfor;
  if used > 2 then
    return 2;
  endif;
  return used;
end;

-- macros, read through the write buffer

function macro_read(page: PageId; way: WayId): Entry;
begin
  if buffers[page].valid & buffers[page].way = way then
    return buffers[page].data;
  endif;
  return macros[page][way];
end;

-- where a record reads and writes

function on_delta(stage: Stage): boolean;
begin
  return stage.valid & (stage.kind = PENDING_HIT | stage.kind = MISS);
end;

function writes_delta(stage: Stage; index: IndexId; page: PageId): boolean;
begin
  return on_delta(stage) & stage.index = index & stage.page = page
         & (FIX_C1 | !pending[index].complete);
end;

function writes_macro(stage: Stage; page: PageId; way: WayId): boolean;
begin
  if !stage.valid | stage.page != page then
    return false;
  endif;
  if stage.kind = HIT then
    return stage.way = way;
  endif;
  return pending[stage.index].complete & pending[stage.index].way = way;
end;

-- bypass from an older record to the record in S3
function forwards(older: Stage; younger: Stage): boolean;
begin
  if !older.valid | !younger.valid then
    return false;
  endif;
  if PAGE_BYPASS then
    return older.line = younger.line & older.page = younger.page;
  endif;
  if younger.kind = HIT then
    return writes_macro(older, younger.page, younger.way);
  endif;
  return writes_delta(older, younger.index, younger.page);
end;

function cam_search(line: LineId): 0..PENDING_LINES;
begin
  for i: IndexId do
    if pending[i].busy & pending[i].line = line then
      return i;
    endif;
  endfor;
  return PENDING_LINES;
end;

function tag_hit_in(tags: array [WayId] of Way; line: LineId): 0..WAYS;
begin
  for w: WayId do
    if tags[w].valid & tags[w].line = line then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function tag_hit(line: LineId): 0..WAYS;
begin
  for w: WayId do
    if ways[w].valid & ways[w].line = line then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function free_index(): 0..PENDING_LINES;
begin
  for i: IndexId do
    if !pending[i].busy then
      return i;
    endif;
  endfor;
  return PENDING_LINES;
end;

function holds(index: IndexId): boolean;
begin
  return (on_delta(s2) & s2.index = index) | (on_delta(s3) & s3.index = index)
       | (on_delta(s4) & s4.index = index) | (on_delta(s5) & s5.index = index);
end;

function owed_for(line: LineId; page: PageId): 0..PENDING_LINES;
begin
  for i: IndexId do
    if pending[i].busy & pending[i].line = line & pending[i].owed[page] then
      return i;
    endif;
  endfor;
  return PENDING_LINES;
end;

function empty_pipeline(): boolean;
begin
  return !s0.valid & !s1.valid & !s2.valid & !s3.valid & !s4.valid & !s5.valid;
end;

function view_matches(): boolean;
var w: 0..WAYS;
var entry: Entry;
begin
  for l: LineId do
    w := tag_hit(l);
    for p: PageId do
      if w < WAYS then
        entry := macro_read(p, w);
      else
        entry := table[l][p];
      endif;
      if entry != expected[l][p] | class_of(entry) != hinted[l][p] then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

-- state changes

procedure clear_stage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure free_pending(i: IndexId);
begin
  undefine pending[i];
  pending[i].busy := false;
end;

procedure push_hint(line: LineId; page: PageId; old_class: Class; new_class: Class);
begin
  assert hints_queued < HINT_SLOTS "hint queue overflow";
  assert old_class = hinted[line][page] "hint out of order";
  assert old_class != new_class "hint without a class change";
  hinted[line][page] := new_class;
  hints_queued := hints_queued + 1;
end;

-- start empty, or with one or both ways holding a dirty line

ruleset loaded: 0..WAYS do
  startstate "start"
  begin
    clear_stage(s0);
    clear_stage(s1);
    clear_stage(s2);
    clear_stage(s3);
    clear_stage(s4);
    clear_stage(s5);
    for i: IndexId do
      free_pending(i);
    endfor;
    for p: PageId do
      undefine buffers[p];
      buffers[p].valid := false;
    endfor;
    for l: LineId do
      for p: PageId do
        table[l][p] := zero_entry(false);
        hinted[l][p] := 0;
      endfor;
    endfor;
    expected := table;
    undefine macros;
    for w: WayId do
      undefine ways[w];
      ways[w].valid := false;
      ways[w].reserved := false;
      if w < loaded then
        ways[w].valid := true;
        ways[w].dirty := true;
        ways[w].line := w;
        for p: PageId do
          macros[p][w] := table[w][p];
        endfor;
        macros[w][w].count[w] := 1;
        expected[w][w] := macros[w][w];
        hinted[w][w] := 1;
      endif;
    endfor;
    hints_queued := 0;
    records_left := RECORD_LIMIT;
    finished := false;
  end;
endruleset;

-- one clock cycle with its inputs: a record (line LINES for none), a fill beat
-- (index PENDING_LINES for none), a hint credit, and the victim for a miss

ruleset rec_line: 0..LINES; rec_page: PageId; rec_op: OpId;
        beat_index: 0..PENDING_LINES; beat_page: PageId;
        credit: boolean; victim_choice: WayId do
  rule "cycle"
    (rec_line < LINES | (rec_page = 0 & rec_op = 0))
    & (rec_line = LINES | records_left > 0)
    & (beat_index < PENDING_LINES | beat_page = 0)
    & (beat_index = PENDING_LINES
       | (pending[beat_index].busy & pending[beat_index].issued & !pending[beat_index].got[beat_page]))
    & (!credit | hints_queued > 0)
    & (victim_choice = 0
       | (s1.valid & s1.cam = PENDING_LINES & tag_hit(s1.line) = WAYS
          & forall w: WayId do ways[w].valid endforall))
    & !finished
  ==>
  var merging: boolean;
  var merged: Entry;
  var delta: Entry;
  var result4: Entry;
  var hint4: boolean;
  var slot4: boolean;
  var stall4: boolean;
  var stall1: boolean;
  var port_busy: array [PageId] of boolean;
  var w: 0..WAYS;
  var i: 0..PENDING_LINES;
  var victim: WayId;
  var next1: Stage;
  var next3: Stage;
  var data: Entry;
  var j: 0..PENDING_LINES;
  var cam0: 0..PENDING_LINES;
  var cam1: 0..PENDING_LINES;
  var tags: array [WayId] of Way;
  begin

    -- sample the CAM and the tags as they are at the start of the cycle
    tags := ways;
    cam0 := PENDING_LINES;
    if s0.valid then
      cam0 := cam_search(s0.line);
    endif;
    cam1 := PENDING_LINES;
    if s1.valid then
      cam1 := cam_search(s1.line);
    endif;

    -- merge value for the returning beat, with forwarding from S5
    merging := beat_index < PENDING_LINES;
    if merging then
      delta := pending[beat_index].delta[beat_page];
      if writes_delta(s5, beat_index, beat_page) then
        delta := s5.value;
      endif;
      merged := merge(pending[beat_index].fetched[beat_page], delta);
    endif;

    -- update in S4, taking the merged value
    if s4.valid then
      if merging & on_delta(s4) & s4.index = beat_index & s4.page = beat_page then
        s4.value := merged;
        s4.absolute := true;
      endif;
      result4 := apply(s4.value, s4.op, !s4.absolute);
      hint4 := s4.absolute & class_of(s4.value) != class_of(result4);
    else
      hint4 := false;
    endif;

    -- capture in S3 with forwarding from S4 and S5
    if s3.valid then
      if forwards(s4, s3) then
        s3.value := result4;
        s3.absolute := s4.absolute;
      elsif merging & on_delta(s3) & s3.index = beat_index & s3.page = beat_page then
        s3.value := merged;
        s3.absolute := true;
      elsif forwards(s5, s3) then
        s3.value := s5.value;
        s3.absolute := s5.absolute;
      endif;
      if s3.victim then
        for p: PageId do
          if writes_macro(s4, p, s3.way) then
            s3.victim_data[p] := result4;
            s3.victim_dirty := true;
          elsif writes_macro(s5, p, s3.way) then
            s3.victim_data[p] := s5.value;
            s3.victim_dirty := true;
          endif;
        endfor;
      endif;
    endif;

    -- write in S5
    for p: PageId do
      port_busy[p] := false;
    endfor;
    if s5.valid then
      if s5.kind != HIT then
        assert pending[s5.index].busy & pending[s5.index].line = s5.line
               "write to a pending line of another line";
      endif;
      if s5.absolute then
        assert s5.value = s5.expect "entry differs from one by one";
      else
        assert merge(pending[s5.index].fetched[s5.page], s5.value) = s5.expect
               "delta differs from one by one";
      endif;
      if s5.kind = HIT | pending[s5.index].complete then
        if s5.kind = HIT then
          w := s5.way;
        else
          w := pending[s5.index].way;
        endif;
        if buffers[s5.page].valid & buffers[s5.page].way = w then
          buffers[s5.page].data := s5.value;
        else
          macros[s5.page][w] := s5.value;
          port_busy[s5.page] := true;
        endif;
        ways[w].dirty := true;
      endif;
      if s5.kind != HIT then
        if !pending[s5.index].complete | FIX_C1 then
          pending[s5.index].delta[s5.page] := s5.value;
        endif;
      endif;
      if s5.hint then
        push_hint(s5.line, s5.page, s5.old_class, class_of(s5.value));
      endif;
    endif;

    -- merge the beat, then complete the line
    if merging then
      i := beat_index;
      pending[i].delta[beat_page] := merged;
      pending[i].got[beat_page] := true;
      pending[i].owed_class[beat_page] := class_of(merged);
      pending[i].owed[beat_page] := class_of(merged) != class_of(pending[i].fetched[beat_page]);
      if forall p: PageId do pending[i].got[p] endforall then
        w := pending[i].way;
        for p: PageId do
          data := pending[i].delta[p];
          if port_busy[p] then
            assert !buffers[p].valid | buffers[p].way = w "write buffer full";
            buffers[p].valid := true;
            buffers[p].way := w;
            buffers[p].data := data;
          else
            if buffers[p].valid & buffers[p].way != w then
              macros[p][buffers[p].way] := buffers[p].data;
              buffers[p].valid := true;
              buffers[p].way := w;
              buffers[p].data := data;
            else
              macros[p][w] := data;
              undefine buffers[p];
              buffers[p].valid := false;
            endif;
            port_busy[p] := true;
          endif;
        endfor;
        ways[w].valid := true;
        ways[w].dirty := true;
        ways[w].line := pending[i].line;
        if !FIX_C2 then
          ways[w].reserved := false;
        endif;
        pending[i].complete := true;
      endif;
    endif;

    -- drain the write buffers on idle ports
    for p: PageId do
      if buffers[p].valid & !port_busy[p] then
        macros[p][buffers[p].way] := buffers[p].data;
        undefine buffers[p];
        buffers[p].valid := false;
      endif;
    endfor;

    -- return a hint credit
    if credit then
      hints_queued := hints_queued - 1;
    endif;

    -- hold S0 to S4 when S4 needs a hint slot that is not free
    slot4 := false;
    if hint4 then
      j := owed_for(s4.line, s4.page);
      if FIX_C4 & j < PENDING_LINES then
        pending[j].owed_class[s4.page] := class_of(result4);
        if class_of(result4) = class_of(pending[j].fetched[s4.page]) then
          pending[j].owed[s4.page] := false;
        endif;
      else
        slot4 := true;
      endif;
    endif;
    stall4 := slot4 & hints_queued >= HINT_SLOTS;

    -- decide hit, pending hit or miss in S1
    stall1 := stall4;
    next1 := s1;
    if s1.valid & !stall4 then
      w := tag_hit_in(tags, s1.line);
      if w < WAYS then
        next1.kind := HIT;
        next1.way := w;
        next1.absolute := true;
      elsif s2.valid & s2.kind = MISS & s2.line = s1.line then
        next1.kind := PENDING_HIT;
        next1.index := s2.index;
        next1.absolute := pending[s2.index].got[s1.page];
      elsif s1.cam < PENDING_LINES then
        next1.kind := PENDING_HIT;
        next1.index := s1.cam;
        assert pending[s1.cam].busy & pending[s1.cam].line = s1.line "stale pending hit";
      else
        i := free_index();
        victim := victim_choice;
        if tags[victim].reserved | (tags[victim].valid & !tags[1 - victim].valid & !tags[1 - victim].reserved) then
          victim := 1 - victim;
        endif;
        if i = PENDING_LINES | tags[victim].reserved then
          stall1 := true;
        else
          next1.kind := MISS;
          next1.index := i;
          next1.way := victim;
          next1.absolute := false;
          next1.victim := tags[victim].valid;
          if next1.victim then
            next1.victim_line := tags[victim].line;
            next1.victim_expect := expected[tags[victim].line];
          endif;
          ways[victim].valid := false;
          ways[victim].reserved := true;
          undefine ways[victim].line;
          pending[i].busy := true;
          pending[i].line := s1.line;
          pending[i].way := victim;
          pending[i].issued := false;
          pending[i].complete := false;
          for p: PageId do
            pending[i].got[p] := false;
            pending[i].delta[p] := zero_entry(false);
            pending[i].owed[p] := false;
          endfor;
        endif;
      endif;
      if !stall1 then
        expected[s1.line][s1.page] := apply(expected[s1.line][s1.page], s1.op, false);
        next1.expect := expected[s1.line][s1.page];
        undefine next1.cam;
      endif;
    endif;

    -- issue the writeback and the fill read as the miss leaves S3
    if s3.valid & s3.kind = MISS & !stall4 then
      if s3.victim & s3.victim_dirty then
        assert s3.victim_data = s3.victim_expect "writeback differs from one by one";
        table[s3.victim_line] := s3.victim_data;
      endif;
      if s3.victim then
        assert s3.victim_dirty | table[s3.victim_line] = s3.victim_expect "clean victim differs from the table";
      endif;
      ways[s3.way].dirty := false;
      for p: PageId do
        undefine macros[p][s3.way];
      endfor;
      pending[s3.index].issued := true;
      pending[s3.index].fetched := table[s3.line];
    endif;

    -- advance the stages
    if !stall4 then
      if s4.valid then
        s5 := s4;
        s5.old_class := class_of(s4.value);
        s5.value := result4;
        s5.hint := slot4;
        if !slot4 then
          undefine s5.old_class;
        endif;
      else
        clear_stage(s5);
      endif;
      s4 := s3;
      if s4.valid then
        undefine s4.victim;
        undefine s4.victim_dirty;
        undefine s4.victim_line;
        undefine s4.victim_data;
        undefine s4.victim_expect;
      endif;
      next3 := s2;
      if next3.valid then
        if next3.kind = HIT then
          next3.value := macro_read(next3.page, next3.way);
        else
          next3.value := pending[next3.index].delta[next3.page];
          next3.absolute := pending[next3.index].got[next3.page];
        endif;
        if next3.victim then
          next3.victim_dirty := ways[next3.way].dirty;
          for p: PageId do
            next3.victim_data[p] := macro_read(p, next3.way);
          endfor;
        endif;
      endif;
      s3 := next3;
    else
      clear_stage(s5);
    endif;

    if !stall1 then
      if s1.valid then
        s2 := next1;
      else
        clear_stage(s2);
      endif;
      s1 := s0;
      if s1.valid then
        s1.cam := cam0;
      endif;
      clear_stage(s0);
    else
      if !stall4 then
        clear_stage(s2);
      endif;
      s1.cam := cam1;
    endif;

    -- take a new record into S0
    if !s0.valid & rec_line < LINES then
      s0.valid := true;
      s0.line := rec_line;
      s0.page := rec_page;
      s0.op := rec_op;
      s0.victim := false;
      records_left := records_left - 1;
    endif;

    -- queue owed merge hints behind the pipeline's own
    for k: IndexId do
      for p: PageId do
        if pending[k].busy & pending[k].owed[p]
           & hints_queued + (s5.valid & s5.hint ? 1 : 0) < HINT_SLOTS then
          push_hint(pending[k].line, p, class_of(pending[k].fetched[p]), pending[k].owed_class[p]);
          pending[k].owed[p] := false;
        endif;
      endfor;
    endfor;

    -- free a completed pending line once no record holds it
    for k: IndexId do
      if pending[k].busy & pending[k].complete & !holds(k)
         & forall p: PageId do !pending[k].owed[p] endforall then
        if FIX_C2 then
          ways[pending[k].way].reserved := false;
        endif;
        free_pending(k);
      endif;
    endfor;
  end;
endruleset;

-- ownership

invariant "a line is held by one way at most"
  forall v: WayId do forall w: WayId do
    v = w | !ways[v].valid | !ways[w].valid | ways[v].line != ways[w].line
  endforall endforall;

invariant "a line is pending once at most"
  forall i: IndexId do forall j: IndexId do
    i = j | !pending[i].busy | !pending[j].busy | pending[i].line != pending[j].line
  endforall endforall;

invariant "an incomplete pending line owns its reserved way"
  forall i: IndexId do
    !pending[i].busy | pending[i].complete
    | (ways[pending[i].way].reserved & !ways[pending[i].way].valid & tag_hit(pending[i].line) = WAYS)
  endforall;

invariant "a completed pending line stays in its way"
  forall i: IndexId do
    !pending[i].busy | !pending[i].complete
    | (ways[pending[i].way].valid & ways[pending[i].way].line = pending[i].line)
  endforall;

-- data and hints once the slice is idle

invariant "an idle slice matches one by one"
  !empty_pipeline() | (exists i: IndexId do pending[i].busy endexists) | view_matches();

-- A pipeline that cannot drain repeats its state, and the checker reports that as
-- a deadlock. These two rules keep the drained end state from looking the same.
rule "finish"
  !finished & records_left = 0 & hints_queued = 0 & empty_pipeline()
  & forall i: IndexId do !pending[i].busy endforall
==>
begin
  finished := true;
end;

rule "rest"
  finished
==>
begin
  finished := false;
end;
