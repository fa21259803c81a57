const
  INDICES: 2;
  SOURCES: 2;
  TOP_NUMBER: 1;
  WINDOW: 2;
  MAX_AGE: 1;
  A_OPS: 2;
  B_OPS: 1;
  SWEEPS: 1;
  FORWARD_RESULT: true;
  FORWARD_WRITEBACK: true;
  WRITEBACK_STALL: true;

type
  index_t: 0..INDICES-1;
  source_t: 0..SOURCES-1;
  number_t: 0..TOP_NUMBER;
  bit_t: 0..WINDOW-1;
  age_t: 0..MAX_AGE;
  ring_t: 0..1;
  lane_t: 0..1;
  op_t: enum { CHECK, COMMIT, CHECK_COMMIT, COMMIT_I, SWEEP };

  entry_t: record
    valid: boolean;
    source: source_t;
    newest: number_t;
    seen: array [ring_t] of array [bit_t] of boolean;
    age: age_t;
  end;

  result_t: record
    ring_forward: boolean;
    icopy_pending: boolean;
    deliver: boolean;
    to_rings: boolean;
    collision: boolean;
    discard: boolean;
  end;

  request_t: record
    op: op_t;
    index: index_t;
    source: source_t;
    number: number_t;
    ring: ring_t;
    good: boolean;
  end;

  stage_t: record
    valid: boolean;
    request: request_t;
    expected: result_t;
    row: entry_t;
    result: entry_t;
  end;

var
  table: array [index_t] of entry_t;
  reference: array [index_t] of entry_t;
  pending: array [lane_t] of request_t;
  has_pending: array [lane_t] of boolean;
  ops_left: array [lane_t] of 0..A_OPS;
  sweep_due: boolean;
  sweeps_left: 0..SWEEPS;
  sweep_index: index_t;
  last_lane: lane_t;
  c0: stage_t;
  c1: stage_t;
  c2: stage_t;
  c3: stage_t;
  last_write_valid: boolean;
  last_write_index: index_t;
  last_write_entry: entry_t;

function writes(op: op_t): boolean;
begin
  return op != CHECK;
end;

function empty_entry(): entry_t;
var
  e: entry_t;
begin
  undefine e;
  e.valid := false;
  return e;
end;

-- mark a number seen on one ring
function mark(e: entry_t; s: source_t; n: number_t; r: ring_t): entry_t;
var
  m: entry_t;
  d: -TOP_NUMBER..TOP_NUMBER;
begin
  m := e;
  if !m.valid then
    m.valid := true;
    m.source := s;
    m.newest := n;
    for x: ring_t do
      for b: bit_t do
        m.seen[x][b] := false;
      end;
    end;
    m.seen[r][0] := true;
    m.age := 0;
    return m;
  end;
  d := m.newest - n;
  if d < 0 then
    for x: ring_t do
      for b: bit_t do
        if b + d >= 0 then
          m.seen[x][b] := e.seen[x][b + d];
        else
          m.seen[x][b] := false;
        end;
      end;
    end;
    m.newest := n;
    m.seen[r][0] := true;
    m.age := 0;
  elsif d < WINDOW then
    if !m.seen[r][d] then
      m.seen[r][d] := true;
      m.age := 0;
    end;
  end;
  return m;
end;

-- decision of one op on the entry it sees
procedure decide(q: request_t; e: entry_t; var result: result_t; var next: entry_t);
var
  matched: boolean;
  same: boolean;
  other: boolean;
  d: -TOP_NUMBER..TOP_NUMBER;
  good: boolean;
begin
  result.ring_forward := false;
  result.icopy_pending := false;
  result.deliver := false;
  result.to_rings := false;
  result.collision := false;
  result.discard := false;
  next := e;

  if q.op = SWEEP then
    if e.valid then
      if e.age >= MAX_AGE then
        next := empty_entry();
      else
        next.age := e.age + 1;
      end;
    end;
    return;
  end;

  matched := e.valid & e.source = q.source;
  result.collision := e.valid & !matched;
  same := false;
  other := false;
  if matched then
    d := e.newest - q.number;
    if d >= WINDOW then
      same := true;
      other := true;
    elsif d >= 0 then
      same := e.seen[q.ring][d];
      other := e.seen[1 - q.ring][d];
    end;
  end;
  good := q.good & !result.collision;

  switch q.op
  case CHECK:
    result.discard := same;
    result.ring_forward := !result.collision & !same;
    result.icopy_pending := !result.collision & !same & !other;
  case COMMIT:
    if good then
      result.deliver := !same & !other;
      next := mark(e, q.source, q.number, q.ring);
    end;
  case CHECK_COMMIT:
    if good then
      result.discard := same;
      result.ring_forward := !same;
      result.deliver := !same & !other;
      next := mark(e, q.source, q.number, q.ring);
    end;
  case COMMIT_I:
    if good then
      result.to_rings := true;
      next := mark(mark(e, q.source, q.number, 0), q.source, q.number, 1);
    end;
  end;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- one request per lane, held until issued
ruleset l: lane_t; o: op_t; i: index_t; s: source_t; n: number_t; g: boolean do
  rule "lane request"
    !has_pending[l] & ops_left[l] > 0 & o != SWEEP
    & (s = 0 | n = 0)
    & g & o != CHECK_COMMIT
    & (o != COMMIT_I | l = 1)
  ==>
  begin
    pending[l].op := o;
    pending[l].index := i;
    pending[l].source := s;
    pending[l].number := n;
    pending[l].ring := l;
    pending[l].good := g;
    has_pending[l] := true;
    ops_left[l] := ops_left[l] - 1;
  end;
end;

rule "sweep tick"
  !sweep_due & sweeps_left > 0
==>
begin
  sweep_due := true;
  sweeps_left := sweeps_left - 1;
end;

rule "clock"
  true
==>
var
  entry: entry_t;
  result: result_t;
  next: entry_t;
  write: boolean;
  chosen: request_t;
  issue: boolean;
  stall: boolean;
begin
  -- c3 write-back and c0 read share port 0
  write := c3.valid & writes(c3.request.op);
  assert !(write & c0.valid) "table port used twice in one cycle";

  -- c2 compare and update
  if c2.valid then
    if FORWARD_RESULT & write & c3.request.index = c2.request.index then
      entry := c3.result;
    elsif FORWARD_WRITEBACK & last_write_valid & last_write_index = c2.request.index then
      entry := last_write_entry;
    else
      entry := c2.row;
    end;
    decide(c2.request, entry, result, next);
    assert result = c2.expected "result differs from the reference";
    c2.result := next;
  end;

  -- edge: macro write, read row capture, stage shift
  if write then
    table[c3.request.index] := c3.result;
    last_write_valid := true;
    last_write_index := c3.request.index;
    last_write_entry := c3.result;
  else
    last_write_valid := false;
    undefine last_write_index;
    undefine last_write_entry;
  end;
  c3 := c2;
  c2 := c1;
  c1 := c0;
  if c1.valid then
    c1.row := table[c1.request.index];
  end;

  -- issue, lanes round robin ahead of the sweep
  stall := WRITEBACK_STALL & c3.valid & writes(c3.request.op);
  issue := false;
  if !stall then
    if has_pending[1 - last_lane] then
      chosen := pending[1 - last_lane];
      has_pending[1 - last_lane] := false;
      undefine pending[1 - last_lane];
      last_lane := 1 - last_lane;
      issue := true;
    elsif has_pending[last_lane] then
      chosen := pending[last_lane];
      has_pending[last_lane] := false;
      undefine pending[last_lane];
      issue := true;
    elsif sweep_due then
      chosen.op := SWEEP;
      chosen.index := sweep_index;
      undefine chosen.source;
      undefine chosen.number;
      undefine chosen.ring;
      undefine chosen.good;
      sweep_index := (sweep_index + 1) % INDICES;
      sweep_due := false;
      issue := true;
    end;
  end;
  clear_stage(c0);
  if issue then
    -- the reference applies ops one at a time in issue order
    c0.valid := true;
    c0.request := chosen;
    decide(chosen, reference[chosen.index], result, next);
    c0.expected := result;
    reference[chosen.index] := next;
  end;
end;

startstate
begin
  for i: index_t do
    table[i] := empty_entry();
    reference[i] := empty_entry();
  end;
  undefine pending;
  for l: lane_t do
    has_pending[l] := false;
  end;
  ops_left[0] := A_OPS;
  ops_left[1] := B_OPS;
  sweep_due := false;
  sweeps_left := SWEEPS;
  sweep_index := 0;
  last_lane := 1;
  clear_stage(c0);
  clear_stage(c1);
  clear_stage(c2);
  clear_stage(c3);
  last_write_valid := false;
  undefine last_write_index;
  undefine last_write_entry;
end;

invariant "table equals the reference once the pipeline drains"
  (!c0.valid & !c1.valid & !c2.valid & !c3.valid) -> table = reference;

liveness "every request issues and the pipeline drains"
  !has_pending[0] & !has_pending[1] & !sweep_due
  & !c0.valid & !c1.valid & !c2.valid & !c3.valid;
