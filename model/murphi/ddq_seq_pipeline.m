const
  INDICES: 2;
  SOURCES: 3;
  TOP_NUMBER: 1;
  WINDOW: 2;
  MAX_AGE: 1;
  A_OPS: 2;
  B_OPS: 1;
  SWEEPS: 1;
  FORWARD_RESULT: true;
  FORWARD_WRITEBACK: true;
  FORWARD_ALTERNATIVE: true;
  WRITEBACK_STALL: true;
  MATCH_ROLE: true;

type
  index_t: 0..INDICES-1;
  source_t: 0..SOURCES-1;
  tag_t: 0..1;
  number_t: 0..TOP_NUMBER;
  bit_t: 0..WINDOW-1;
  age_t: 0..MAX_AGE;
  ring_t: 0..1;
  lane_t: 0..1;
  op_t: enum { CHECK, COMMIT, CHECK_COMMIT, COMMIT_I, SWEEP };

  -- owner is not stored by the design: it follows from tag, alternative and index,
  -- and is kept only to check that a match finds the requesting source
  entry_t: record
    valid: boolean;
    tag: tag_t;
    alternative: boolean;
    owner: source_t;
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
    row_alt: entry_t;
    chosen: index_t;
    result: entry_t;
  end;

  table_t: array [index_t] of entry_t;

var
  table: table_t;
  reference: table_t;
  collided: array [lane_t] of boolean;
  reference_collided: array [lane_t] of boolean;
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

-- sources 0 and 1 share both candidates, and source 2 has them swapped with the tag of source 1,
-- so that a match on the tag alone would find the wrong source
function primary(s: source_t): index_t;
begin
  if s = 2 then
    return 1;
  end;
  return 0;
end;

function alternative(s: source_t): index_t;
begin
  return 1 - primary(s);
end;

function tag(s: source_t): tag_t;
begin
  if s = 0 then
    return 0;
  end;
  return 1;
end;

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

function matches(e: entry_t; s: source_t; at_alternative: boolean): boolean;
begin
  if MATCH_ROLE then
    return e.valid & e.tag = tag(s) & e.alternative = at_alternative;
  end;
  return e.valid & e.tag = tag(s);
end;

-- mark a number seen on one ring
function mark(e: entry_t; s: source_t; at_alternative: boolean; n: number_t; r: ring_t): entry_t;
var
  m: entry_t;
  d: -TOP_NUMBER..TOP_NUMBER;
begin
  m := e;
  if !m.valid then
    m.valid := true;
    m.tag := tag(s);
    m.alternative := at_alternative;
    m.owner := s;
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

-- decision of one op on the two candidate entries it sees
procedure decide(q: request_t; primary_entry: entry_t; alternative_entry: entry_t; var check_collided: boolean;
                 var result: result_t; var chosen: index_t; var next: entry_t);
var
  e: entry_t;
  at_alternative: boolean;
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

  if q.op = SWEEP then
    chosen := q.index;
    next := primary_entry;
    if primary_entry.valid then
      if primary_entry.age >= MAX_AGE then
        next := empty_entry();
      else
        next.age := primary_entry.age + 1;
      end;
    end;
    return;
  end;

  -- candidate in use: the match, else a free primary, else a free alternative
  if matches(primary_entry, q.source, false) then
    at_alternative := false;
    matched := true;
  elsif matches(alternative_entry, q.source, true) then
    at_alternative := true;
    matched := true;
  else
    matched := false;
    at_alternative := primary_entry.valid;
    result.collision := primary_entry.valid & alternative_entry.valid;
  end;
  if at_alternative then
    chosen := alternative(q.source);
    e := alternative_entry;
  else
    chosen := primary(q.source);
    e := primary_entry;
  end;
  next := e;
  assert !matched | e.owner = q.source "entry matched another source";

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
    check_collided := result.collision;
  case COMMIT:
    if good & !check_collided then
      result.deliver := !same & !other;
      next := mark(e, q.source, at_alternative, q.number, q.ring);
    end;
  case CHECK_COMMIT:
    if good then
      result.discard := same;
      result.ring_forward := !same;
      result.deliver := !same & !other;
      next := mark(e, q.source, at_alternative, q.number, q.ring);
    end;
  case COMMIT_I:
    if good then
      result.to_rings := true;
      next := mark(mark(e, q.source, at_alternative, q.number, 0), q.source, at_alternative, q.number, 1);
    end;
  end;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- one request per lane, held until issued
ruleset l: lane_t; o: op_t; s: source_t; n: number_t do
  rule "lane request"
    !has_pending[l] & ops_left[l] > 0 & o != SWEEP & o != CHECK_COMMIT
    & (n = 0 | s = 0)
    & (o != COMMIT_I | l = 1)
  ==>
  begin
    pending[l].op := o;
    pending[l].index := primary(s);
    pending[l].source := s;
    pending[l].number := n;
    pending[l].ring := l;
    pending[l].good := true;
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
  primary_entry: entry_t;
  alternative_entry: entry_t;
  result: result_t;
  chosen: index_t;
  next: entry_t;
  write: boolean;
  picked: request_t;
  issue: boolean;
  stall: boolean;
  lane_bit: boolean;
begin
  -- c3 write-back and c0 reads share the cycle
  write := c3.valid & writes(c3.request.op);
  assert !(write & c0.valid) "table port used twice in one cycle";

  -- c2 compare and update, forwarded from the op in c3
  if c2.valid then
    primary_entry := c2.row;
    alternative_entry := c2.row_alt;
    if FORWARD_RESULT & write & c3.chosen = c2.request.index then
      primary_entry := c3.result;
    end;
    if c2.request.op != SWEEP then
      if FORWARD_RESULT & FORWARD_ALTERNATIVE & write & c3.chosen = alternative(c2.request.source) then
        alternative_entry := c3.result;
      end;
    end;
    if c2.request.op = SWEEP then
      lane_bit := false;
    else
      lane_bit := collided[c2.request.ring];
    end;
    decide(c2.request, primary_entry, alternative_entry, lane_bit, result, chosen, next);
    if c2.request.op != SWEEP then
      collided[c2.request.ring] := lane_bit;
    end;
    assert result = c2.expected "result differs from the reference";
    c2.result := next;
    c2.chosen := chosen;
  end;

  -- c1 read rows, replaced by the write-back that lands after the reads
  if c1.valid then
    if FORWARD_WRITEBACK & write & c3.chosen = c1.request.index then
      c1.row := c3.result;
    else
      c1.row := table[c1.request.index];
    end;
    if c1.request.op != SWEEP then
      if FORWARD_WRITEBACK & FORWARD_ALTERNATIVE & write & c3.chosen = alternative(c1.request.source) then
        c1.row_alt := c3.result;
      else
        c1.row_alt := table[alternative(c1.request.source)];
      end;
    end;
  end;

  -- edge: macro write, stage shift
  if write then
    table[c3.chosen] := c3.result;
  end;
  c3 := c2;
  c2 := c1;
  c1 := c0;

  -- issue, lanes round robin ahead of the sweep
  stall := WRITEBACK_STALL & c3.valid & writes(c3.request.op);
  issue := false;
  if !stall then
    if has_pending[1 - last_lane] then
      picked := pending[1 - last_lane];
      has_pending[1 - last_lane] := false;
      undefine pending[1 - last_lane];
      last_lane := 1 - last_lane;
      issue := true;
    elsif has_pending[last_lane] then
      picked := pending[last_lane];
      has_pending[last_lane] := false;
      undefine pending[last_lane];
      issue := true;
    elsif sweep_due then
      picked.op := SWEEP;
      picked.index := sweep_index;
      undefine picked.source;
      undefine picked.number;
      undefine picked.ring;
      undefine picked.good;
      sweep_index := (sweep_index + 1) % INDICES;
      sweep_due := false;
      issue := true;
    end;
  end;
  clear_stage(c0);
  if issue then
    -- the reference applies ops one at a time in issue order
    c0.valid := true;
    c0.request := picked;
    if picked.op = SWEEP then
      lane_bit := false;
      decide(picked, reference[picked.index], reference[picked.index], lane_bit, result, chosen, next);
    else
      lane_bit := reference_collided[picked.ring];
      decide(picked, reference[primary(picked.source)], reference[alternative(picked.source)], lane_bit,
             result, chosen, next);
      reference_collided[picked.ring] := lane_bit;
    end;
    c0.expected := result;
    reference[chosen] := next;
  end;
end;

-- a held entry at the start, number 0 seen on ring A, due to age out at its next sweep visit
function held_entry(s: source_t; at_alternative: boolean): entry_t;
var
  e: entry_t;
begin
  e := mark(empty_entry(), s, at_alternative, 0, 0);
  e.age := MAX_AGE;
  return e;
end;

-- index 0 starts empty or held by source 0, index 1 empty, held by source 2 or by source 1 at its
-- alternative, so that a single op can already collide, and the sweep starts at either index
ruleset first: 0..1; second: 0..2; visit: index_t do
  startstate
  begin
    for i: index_t do
      table[i] := empty_entry();
    end;
    if first = 1 then
      table[0] := held_entry(0, false);
    end;
    if second = 1 then
      table[1] := held_entry(2, false);
    elsif second = 2 then
      table[1] := held_entry(1, true);
    end;
    reference := table;
    for l: lane_t do
      collided[l] := false;
      reference_collided[l] := false;
    end;
    undefine pending;
    for l: lane_t do
      has_pending[l] := false;
    end;
    ops_left[0] := A_OPS;
    ops_left[1] := B_OPS;
    sweep_due := false;
    sweeps_left := SWEEPS;
    sweep_index := visit;
    last_lane := 1;
    clear_stage(c0);
    clear_stage(c1);
    clear_stage(c2);
    clear_stage(c3);
  end;
end;

invariant "table equals the reference once the pipeline drains"
  (!c0.valid & !c1.valid & !c2.valid & !c3.valid) -> table = reference;

invariant "a source holds at most one entry"
  forall s: source_t do
    !(matches(table[primary(s)], s, false) & matches(table[alternative(s)], s, true))
  end;

liveness "every request issues and the pipeline drains"
  !has_pending[0] & !has_pending[1] & !sweep_due
  & !c0.valid & !c1.valid & !c2.valid & !c3.valid;
