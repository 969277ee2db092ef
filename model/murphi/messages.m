-- Table port messages of one slice

const
  LINES: 3;
  WAYS: 2;
  PENDING_LINES: 2;
  PAGES: 2;
  HOSTS: 2;
  COUNT_MAX: 3;
  QUEUE_DEPTH: 4;
  RECORD_LIMIT: 3;
  RESET_LIMIT: 1;
  FLUSH_LIMIT: 1;
  NEIGHBOUR_RESET: true;

type
  LineId: 0..LINES-1;
  WayId: 0..WAYS-1;
  IndexId: 0..PENDING_LINES-1;
  PageId: 0..PAGES-1;
  HostId: 0..HOSTS-1;
  OpId: 0..HOSTS;
  Count: 0..COUNT_MAX;
  QueueSlot: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;

  Entry: record
    count: array [HostId] of Count;
    cleared: boolean;
  end;

  Line: array [PageId] of Entry;

  Way: record
    valid: boolean;
    reserved: boolean;
    dirty: boolean;
    line: LineId;
    data: Line;
  end;

  Pending: record
    busy: boolean;
    line: LineId;
    way: WayId;
    got: array [PageId] of boolean;
    delta: Line;
  end;

  RequestKind: enum { FILL_READ, HALF_WRITE };

  Request: record
    kind: RequestKind;
    line: LineId;
    index: IndexId;
    beat: PageId;
    data: Entry;
  end;

  CopyId: 0..1;

  Response: record
    present: boolean;
    line: LineId;
    data: Entry;
  end;

var
  ways: array [WayId] of Way;
  pending: array [IndexId] of Pending;
  queue: array [QueueSlot] of Request;
  queued: QueueCount;
  outstanding: array [IndexId] of array [PageId] of boolean;
  responses: array [IndexId] of array [PageId] of array [CopyId] of Response;
  table: array [LineId] of Line;
  expected: array [LineId] of Line;
  flushing: boolean;
  records_left: 0..RECORD_LIMIT;
  resets_left: 0..RESET_LIMIT;
  flushes_left: 0..FLUSH_LIMIT;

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

-- lookups

function way_of(line: LineId): 0..WAYS;
begin
  for w: WayId do
    if ways[w].valid & ways[w].line = line then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function index_of(line: LineId): 0..PENDING_LINES;
begin
  for i: IndexId do
    if pending[i].busy & pending[i].line = line then
      return i;
    endif;
  endfor;
  return PENDING_LINES;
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

function no_pending(): boolean;
begin
  for i: IndexId do
    if pending[i].busy then
      return false;
    endif;
  endfor;
  return true;
end;

-- the table as a later read will see it
function table_view(line: LineId; page: PageId): Entry;
var result: Entry;
begin
  result := table[line][page];
  for s: QueueSlot do
    if s < queued then
      if queue[s].kind = HALF_WRITE & queue[s].line = line & queue[s].beat = page then
        result := queue[s].data;
      endif;
    endif;
  endfor;
  return result;
end;

function table_matches(line: LineId): boolean;
var view: Entry;
begin
  for p: PageId do
    view := table_view(line, p);
    if view != expected[line][p] then
      return false;
    endif;
  endfor;
  return true;
end;

-- request queue

procedure push(kind: RequestKind; line: LineId; index: IndexId; beat: PageId; data: Entry);
begin
  assert queued < QUEUE_DEPTH "request queue overflow";
  queue[queued].kind := kind;
  queue[queued].line := line;
  queue[queued].index := index;
  queue[queued].beat := beat;
  if kind = HALF_WRITE then
    queue[queued].data := data;
  else
    undefine queue[queued].data;
  endif;
  queued := queued + 1;
end;

procedure pop();
begin
  for s: QueueSlot do
    if s + 1 < queued then
      queue[s] := queue[s + 1];
    endif;
  endfor;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure write_back(w: WayId; index: IndexId);
begin
  for p: PageId do
    push(HALF_WRITE, ways[w].line, index, p, ways[w].data[p]);
  endfor;
end;

procedure invalidate(w: WayId);
begin
  ways[w].valid := false;
  ways[w].reserved := false;
  undefine ways[w].dirty;
  undefine ways[w].line;
  undefine ways[w].data;
end;

procedure free_pending(i: IndexId);
begin
  pending[i].busy := false;
  undefine pending[i].line;
  undefine pending[i].way;
  undefine pending[i].got;
  undefine pending[i].delta;
end;

procedure clear_responses();
begin
  for i: IndexId do
    for p: PageId do
      for c: CopyId do
        responses[i][p][c].present := false;
        undefine responses[i][p][c].line;
        undefine responses[i][p][c].data;
      endfor;
    endfor;
  endfor;
end;

function no_responses(): boolean;
begin
  for i: IndexId do
    for p: PageId do
      for c: CopyId do
        if responses[i][p][c].present then
          return false;
        endif;
      endfor;
    endfor;
  endfor;
  return true;
end;

procedure reset_slice();
begin
  for w: WayId do
    invalidate(w);
  endfor;
  for i: IndexId do
    free_pending(i);
    for p: PageId do
      outstanding[i][p] := false;
    endfor;
  endfor;
  undefine queue;
  queued := 0;
  flushing := false;
end;

-- start empty, or with one or both ways holding a dirty line
ruleset loaded: 0..WAYS do
  startstate "start"
  begin
    reset_slice();
    clear_responses();
    for l: LineId do
      for p: PageId do
        table[l][p] := zero_entry(false);
      endfor;
    endfor;
    expected := table;
    for w: WayId do
      if w < loaded then
        ways[w].valid := true;
        ways[w].dirty := true;
        ways[w].line := w;
        ways[w].data := table[w];
        ways[w].data[w].count[w] := 1;
        expected[w] := ways[w].data;
      endif;
    endfor;
    records_left := RECORD_LIMIT;
    resets_left := RESET_LIMIT;
    flushes_left := FLUSH_LIMIT;
  end;
endruleset;

-- records

ruleset line: LineId; page: PageId; op: OpId; victim: WayId do
  rule "record"
    records_left > 0 & !flushing
    & (way_of(line) < WAYS
       | index_of(line) < PENDING_LINES
       | (free_index() < PENDING_LINES & !ways[victim].reserved & queued + 3 <= QUEUE_DEPTH))
  ==>
  var w: 0..WAYS;
  var i: 0..PENDING_LINES;
  begin
    records_left := records_left - 1;
    expected[line][page] := apply(expected[line][page], op, false);
    w := way_of(line);
    i := index_of(line);
    if w < WAYS then
      ways[w].data[page] := apply(ways[w].data[page], op, false);
      ways[w].dirty := true;
    elsif i < PENDING_LINES then
      if pending[i].got[page] then
        pending[i].delta[page] := apply(pending[i].delta[page], op, false);
      else
        pending[i].delta[page] := apply(pending[i].delta[page], op, true);
      endif;
    else
      -- evict the victim, then fill, so that the writeback leaves first
      i := free_index();
      if ways[victim].valid & ways[victim].dirty then
        write_back(victim, i);
      endif;
      invalidate(victim);
      ways[victim].reserved := true;
      pending[i].busy := true;
      pending[i].line := line;
      pending[i].way := victim;
      for p: PageId do
        pending[i].got[p] := false;
        pending[i].delta[p] := zero_entry(false);
      endfor;
      pending[i].delta[page] := apply(pending[i].delta[page], op, true);
      push(FILL_READ, line, i, 0, zero_entry(false));
    endif;
  end;
endruleset;

-- table port neighbour

rule "table accepts a request"
  queued > 0
==>
var c: 0..2;
begin
  if queue[0].kind = HALF_WRITE then
    table[queue[0].line][queue[0].beat] := queue[0].data;
  else
    for p: PageId do
      assert !outstanding[queue[0].index][p] "fill read on a tag that is outstanding";
      outstanding[queue[0].index][p] := true;
    endfor;
    for p: PageId do
      c := 0;
      while c < 2 & responses[queue[0].index][p][c].present do
        c := c + 1;
      endwhile;
      assert c < 2 "response buffer overflow";
      responses[queue[0].index][p][c].present := true;
      responses[queue[0].index][p][c].line := queue[0].line;
      responses[queue[0].index][p][c].data := table[queue[0].line][p];
    endfor;
  endif;
  pop();
end;

ruleset i: IndexId; b: PageId; c: CopyId do
  rule "table returns a beat"
    responses[i][b][c].present
  ==>
  var response: Response;
  begin
    response := responses[i][b][c];
    responses[i][b][c].present := false;
    undefine responses[i][b][c].line;
    undefine responses[i][b][c].data;
    if outstanding[i][b] then
      outstanding[i][b] := false;
      assert pending[i].busy & !pending[i].got[b] "response that no pending line waits for";
      assert pending[i].line = response.line "response for another line";
      pending[i].delta[b] := merge(response.data, pending[i].delta[b]);
      pending[i].got[b] := true;
      if forall p: PageId do pending[i].got[p] endforall then
        for p: PageId do
          assert pending[i].delta[p] = expected[pending[i].line][p] "merged entry differs from one by one";
        endfor;
        ways[pending[i].way].valid := true;
        ways[pending[i].way].reserved := false;
        ways[pending[i].way].dirty := true;
        ways[pending[i].way].line := pending[i].line;
        ways[pending[i].way].data := pending[i].delta;
        free_pending(i);
      endif;
    endif;
  end;
endruleset;

-- flush

rule "flush start"
  flushes_left > 0 & !flushing
==>
begin
  flushes_left := flushes_left - 1;
  flushing := true;
end;

ruleset w: WayId do
  rule "flush writes back a way"
    flushing & no_pending() & ways[w].valid & queued + 2 <= QUEUE_DEPTH
  ==>
  begin
    if ways[w].dirty then
      write_back(w, 0);
    endif;
    invalidate(w);
  end;
endruleset;

rule "flush done"
  flushing & no_pending() & queued = 0
  & forall w: WayId do !ways[w].valid endforall
==>
begin
  for l: LineId do
    for p: PageId do
      assert table[l][p] = expected[l][p] "table differs from one by one after a flush";
    endfor;
  endfor;
  flushing := false;
end;

-- core reset, with the neighbour reset when NEIGHBOUR_RESET is set

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_slice();
  if NEIGHBOUR_RESET then
    clear_responses();
  endif;
  expected := table;
end;

rule "idle"
  records_left = 0 & !flushing & queued = 0 & no_pending() & no_responses()
==>
begin
end;

-- ownership and data

invariant "a line is held by one way at most"
  forall v: WayId do forall w: WayId do
    v = w | !ways[v].valid | !ways[w].valid | ways[v].line != ways[w].line
  endforall endforall;

invariant "a line is pending once at most"
  forall i: IndexId do forall j: IndexId do
    i = j | !pending[i].busy | !pending[j].busy | pending[i].line != pending[j].line
  endforall endforall;

invariant "a pending line owns its reserved way"
  forall i: IndexId do
    !pending[i].busy
    | (ways[pending[i].way].reserved & !ways[pending[i].way].valid & way_of(pending[i].line) = WAYS)
  endforall;

invariant "a reserved way has a pending line"
  forall w: WayId do
    !ways[w].reserved | exists i: IndexId do pending[i].busy & pending[i].way = w endexists
  endforall;

invariant "a cached line matches one by one"
  forall w: WayId do
    !ways[w].valid | ways[w].data = expected[ways[w].line]
  endforall;

invariant "an uncached line matches the table"
  forall l: LineId do
    way_of(l) < WAYS | index_of(l) < PENDING_LINES | table_matches(l)
  endforall;

liveness "the slice drains"
  !flushing & queued = 0 & no_pending();
