const
  A_FRAMES: 1;
  B_FRAMES: 1;
  I_FRAMES: 1;
  FRAMES: 3;
  COPIES: 6;
  CELLS: 2;
  SOURCES: 2;
  TOP_NUMBER: 1;
  WINDOW: 1;
  MAX_AGE: 1;
  DESC_LIMIT: 2;
  CELL_LIMIT: 3;
  COLLISION_BIT: true;

type
  lane_t: 0..2;
  port_t: 0..2;
  ring_t: 0..1;
  frame_t: 0..FRAMES-1;
  copy_t: 0..COPIES-1;
  copy_ref_t: 0..COPIES;
  cell_t: scalarset(CELLS);
  count_t: 0..2;
  source_t: 0..SOURCES-1;
  number_t: 0..TOP_NUMBER;
  bit_t: 0..WINDOW-1;
  age_t: 0..MAX_AGE;

  class_t: enum { HSR, PRP, PLAIN };
  phase_t: enum { F_IDLE, F_CELL1, F_TAIL, F_CLOSED };
  state_t: enum { C_NONE, C_PROV, C_PEND, C_READY, C_SVC, C_DEAD, C_DONE };
  op_t: enum { CHECK, COMMIT, CHECK_COMMIT, COMMIT_I };

  request_t: record
    op: op_t;
    good: boolean;
  end;

  frame_rec_t: record
    phase: phase_t;
    class: class_t;
    source: source_t;
    number: number_t;
    bad: boolean;
    cells: array [count_t] of cell_t;
    cells_left: count_t;
    held: boolean;
    check_done: boolean;
    commit_done: boolean;
  end;

  copy_rec_t: record
    state: state_t;
    prev: copy_ref_t;
    next: copy_ref_t;
    counted: count_t;
    done: count_t;
  end;

  entry_t: record
    valid: boolean;
    source: source_t;
    newest: number_t;
    seen: array [ring_t] of array [bit_t] of boolean;
    age: age_t;
  end;

  status_t: record
    collision: boolean;
    same: boolean;
    other: boolean;
    stale: boolean;
  end;

var
  frame: array [frame_t] of frame_rec_t;
  copy: array [copy_t] of copy_rec_t;
  next_frame: array [lane_t] of 0..A_FRAMES;
  requests: array [lane_t] of array [0..1] of request_t;
  request_count: array [lane_t] of 0..2;
  head: array [port_t] of copy_ref_t;
  tail: array [port_t] of copy_ref_t;
  in_service: array [port_t] of copy_ref_t;
  cell_count: array [cell_t] of 0..2;
  cell_free: array [cell_t] of boolean;
  entry: entry_t;
  check_collided: array [ring_t] of boolean;

  -- ghost state for the data check
  delivered: array [source_t] of array [number_t] of 0..2;
  good_arrived: array [source_t] of array [number_t] of boolean;
  excused: array [source_t] of array [number_t] of boolean;
  from_link: array [source_t] of array [number_t] of boolean;
  aged: array [source_t] of boolean;

-- frame and copy numbering

function frame_lane(f: frame_t): lane_t;
begin
  if f < A_FRAMES then
    return 0;
  elsif f < A_FRAMES + B_FRAMES then
    return 1;
  else
    return 2;
  end;
end;

function lane_frame(l: lane_t; k: 0..A_FRAMES): frame_t;
begin
  switch l
  case 0:
    return k;
  case 1:
    return A_FRAMES + k;
  else
    return A_FRAMES + B_FRAMES + k;
  end;
end;

function lane_frames(l: lane_t): 0..A_FRAMES;
begin
  switch l
  case 0:
    return A_FRAMES;
  case 1:
    return B_FRAMES;
  else
    return I_FRAMES;
  end;
end;

function copy_frame(c: copy_t): frame_t;
begin
  return c / 2;
end;

function copy_port(c: copy_t): port_t;
var
  l: lane_t;
begin
  l := frame_lane(c / 2);
  if c % 2 = 1 then
    if l = 2 then
      return 1;
    end;
    return 2;
  end;
  if l = 0 then
    return 1;
  end;
  return 0;
end;

function is_live(c: copy_t): boolean;
begin
  return copy[c].state = C_PROV | copy[c].state = C_PEND | copy[c].state = C_READY | copy[c].state = C_SVC;
end;

function is_linked(c: copy_t): boolean;
begin
  return copy[c].state = C_PEND | copy[c].state = C_READY;
end;

function live_count(f: frame_t): 0..2;
var
  n: 0..2;
begin
  n := 0;
  for s := 0 to 1 do
    if is_live(2 * f + s) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- cells

function cell_counted_by_live_copy(x: cell_t): boolean;
begin
  for c: copy_t do
    if copy[c].state = C_PROV then
      for i := 0 to 1 do
        if i < frame[copy_frame(c)].cells_left then
          if frame[copy_frame(c)].cells[i] = x then
            return true;
          end;
        end;
      end;
    elsif is_live(c) then
      for i := 0 to 1 do
        if i >= copy[c].done & i < copy[c].counted then
          if frame[copy_frame(c)].cells[i] = x then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function cell_held(x: cell_t): boolean;
begin
  for f: frame_t do
    if frame[f].phase != F_IDLE & frame[f].phase != F_CLOSED then
      if frame[f].held then
        if frame[f].cells[frame[f].cells_left] = x then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure free_cell(x: cell_t);
begin
  assert !cell_counted_by_live_copy(x) "cell freed while a live copy counts it";
  assert !cell_held(x) "cell freed while the writer holds it";
  cell_free[x] := true;
  undefine cell_count[x];
end;

procedure release_cell(x: cell_t);
begin
  if cell_free[x] then
    error "release of a free cell";
  end;
  if cell_count[x] = 0 then
    error "release of a cell with count 0";
  end;
  cell_count[x] := cell_count[x] - 1;
  if cell_count[x] = 0 then
    free_cell(x);
  end;
end;

-- lists

function port_desc_use(p: port_t): 0..COPIES;
var
  n: 0..COPIES;
begin
  n := 0;
  for c: copy_t do
    if copy_port(c) = p & (is_linked(c) | copy[c].state = C_SVC) then
      n := n + 1;
    end;
  end;
  return n;
end;

function port_cell_use(p: port_t): 0..2 * COPIES;
var
  n: 0..2 * COPIES;
begin
  n := 0;
  for c: copy_t do
    if copy_port(c) = p & (is_linked(c) | copy[c].state = C_SVC) then
      n := n + copy[c].counted - copy[c].done;
    end;
  end;
  return n;
end;

procedure unlink(c: copy_t);
var
  p: port_t;
begin
  p := copy_port(c);
  if copy[c].prev = COPIES then
    head[p] := copy[c].next;
  else
    copy[copy[c].prev].next := copy[c].next;
  end;
  if copy[c].next = COPIES then
    tail[p] := copy[c].prev;
  else
    copy[copy[c].next].prev := copy[c].prev;
  end;
  undefine copy[c].prev;
  undefine copy[c].next;
end;

-- a dying copy gives back every cell it counted and has not read
procedure kill(c: copy_t);
var
  f: frame_t;
begin
  f := copy_frame(c);
  if copy[c].state = C_PROV then
    copy[c].counted := frame[f].cells_left;
    copy[c].done := 0;
  end;
  if is_linked(c) then
    unlink(c);
  end;
  copy[c].state := C_DEAD;
  for i := 0 to 1 do
    if i >= copy[c].done & i < copy[c].counted then
      release_cell(frame[f].cells[i]);
    end;
  end;
  undefine copy[c];
  copy[c].state := C_DEAD;
end;

procedure excuse(f: frame_t);
begin
  if frame_lane(f) != 2 then
    excused[frame[f].source][frame[f].number] := true;
  end;
end;

-- link at the tail, or drop when over the port limits
procedure link(c: copy_t; pending: boolean);
var
  p: port_t;
  f: frame_t;
begin
  p := copy_port(c);
  f := copy_frame(c);
  if copy[c].state != C_PROV then
    error "link of a copy that is not provisional";
  end;
  if port_desc_use(p) + 1 > DESC_LIMIT | port_cell_use(p) + frame[f].cells_left > CELL_LIMIT then
    if p = 2 then
      excuse(f);
    end;
    kill(c);
    return;
  end;
  copy[c].counted := frame[f].cells_left;
  copy[c].done := 0;
  copy[c].next := COPIES;
  copy[c].prev := tail[p];
  if tail[p] = COPIES then
    head[p] := c;
  else
    copy[tail[p]].next := c;
  end;
  tail[p] := c;
  if pending then
    copy[c].state := C_PEND;
  else
    copy[c].state := C_READY;
  end;
end;

procedure deliver(c: copy_t);
var
  f: frame_t;
begin
  f := copy_frame(c);
  if copy_port(c) = 2 & frame_lane(f) != 2 then
    delivered[frame[f].source][frame[f].number] := delivered[frame[f].source][frame[f].number] + 1;
    assert aged[frame[f].source] | delivered[frame[f].source][frame[f].number] <= 1 "interlink got a number twice";
  end;
end;

-- sequence table

function status(s: source_t; n: number_t; r: ring_t): status_t;
var
  result: status_t;
  d: -TOP_NUMBER..TOP_NUMBER;
begin
  result.collision := false;
  result.same := false;
  result.other := false;
  result.stale := false;
  if !entry.valid then
    return result;
  end;
  if entry.source != s then
    result.collision := true;
    return result;
  end;
  d := entry.newest - n;
  if d < 0 then
    return result;
  end;
  if d >= WINDOW then
    result.same := true;
    result.other := true;
    result.stale := true;
    return result;
  end;
  result.same := entry.seen[r][d];
  result.other := entry.seen[1 - r][d];
  return result;
end;

procedure mark(s: source_t; n: number_t; r: ring_t);
var
  d: -TOP_NUMBER..TOP_NUMBER;
  shifted: array [ring_t] of array [bit_t] of boolean;
begin
  if !entry.valid then
    entry.valid := true;
    entry.source := s;
    entry.newest := n;
    for x: ring_t do
      for b: bit_t do
        entry.seen[x][b] := false;
      end;
    end;
    entry.seen[r][0] := true;
    entry.age := 0;
    return;
  end;
  d := entry.newest - n;
  if d < 0 then
    for x: ring_t do
      for b: bit_t do
        if b + d >= 0 then
          shifted[x][b] := entry.seen[x][b + d];
        else
          shifted[x][b] := false;
        end;
      end;
    end;
    entry.seen := shifted;
    entry.newest := n;
    entry.seen[r][0] := true;
    entry.age := 0;
  elsif d < WINDOW then
    if !entry.seen[r][d] then
      entry.seen[r][d] := true;
      entry.age := 0;
    end;
  end;
end;

-- engine op and its result at the queue manager, in one step

procedure serve(l: lane_t);
var
  f: frame_t;
  q: request_t;
  st: status_t;
  good: boolean;
  ring_copy: copy_t;
  link_copy: copy_t;
begin
  f := lane_frame(l, next_frame[l]);
  q := requests[l][0];
  if request_count[l] = 2 then
    requests[l][0] := requests[l][1];
    undefine requests[l][1];
  else
    undefine requests[l][0];
  end;
  request_count[l] := request_count[l] - 1;
  ring_copy := 2 * f;
  link_copy := 2 * f + 1;

  switch q.op
  case CHECK:
    if l = 2 | frame[f].class != HSR | frame[f].check_done then
      error "check result not expected";
    end;
    st := status(frame[f].source, frame[f].number, l);
    if st.stale then
      excuse(f);
    end;
    check_collided[l] := st.collision;
    frame[f].check_done := true;
    if copy[ring_copy].state = C_PROV then
      if st.collision | st.same then
        kill(ring_copy);
      else
        link(ring_copy, false);
      end;
    end;
    if copy[link_copy].state = C_PROV then
      if st.collision | st.same | st.other then
        kill(link_copy);
      else
        link(link_copy, true);
      end;
    end;

  case COMMIT:
    if l = 2 | frame[f].class != HSR | !frame[f].check_done | frame[f].commit_done then
      error "commit result not expected";
    end;
    st := status(frame[f].source, frame[f].number, l);
    good := q.good & !st.collision & !(COLLISION_BIT & check_collided[l]);
    if st.stale then
      excuse(f);
    end;
    if good then
      mark(frame[f].source, frame[f].number, l);
      good_arrived[frame[f].source][frame[f].number] := true;
    end;
    frame[f].commit_done := true;
    if copy[link_copy].state = C_PEND then
      if good & !st.same & !st.other then
        copy[link_copy].state := C_READY;
        deliver(link_copy);
      else
        kill(link_copy);
      end;
    elsif copy[link_copy].state = C_PROV then
      error "interlink copy still provisional at the commit";
    end;

  case CHECK_COMMIT:
    if l = 2 | frame[f].class = HSR | frame[f].commit_done then
      error "check and commit result not expected";
    end;
    st := status(frame[f].source, frame[f].number, l);
    good := q.good & !st.collision;
    if st.stale then
      excuse(f);
    end;
    if good then
      mark(frame[f].source, frame[f].number, l);
      good_arrived[frame[f].source][frame[f].number] := true;
    end;
    frame[f].check_done := true;
    frame[f].commit_done := true;
    if copy[ring_copy].state = C_PROV then
      if good & !st.same then
        link(ring_copy, false);
      else
        kill(ring_copy);
      end;
    end;
    if copy[link_copy].state = C_PROV then
      if good & !st.same & !st.other then
        link(link_copy, false);
        if copy[link_copy].state = C_READY then
          deliver(link_copy);
        end;
      else
        kill(link_copy);
      end;
    end;

  case COMMIT_I:
    if l != 2 | frame[f].commit_done then
      error "interlink commit result not expected";
    end;
    st := status(frame[f].source, frame[f].number, 0);
    good := q.good & !st.collision;
    if good then
      mark(frame[f].source, frame[f].number, 0);
      mark(frame[f].source, frame[f].number, 1);
      from_link[frame[f].source][frame[f].number] := true;
    end;
    frame[f].check_done := true;
    frame[f].commit_done := true;
    for s := 0 to 1 do
      if copy[2 * f + s].state = C_PROV then
        if good then
          link(2 * f + s, false);
        else
          kill(2 * f + s);
        end;
      end;
    end;
  end;
end;

procedure push_request(l: lane_t; o: op_t; good: boolean);
begin
  requests[l][request_count[l]].op := o;
  requests[l][request_count[l]].good := good;
  request_count[l] := request_count[l] + 1;
end;

-- writer leaves the cell it holds
procedure leave(f: frame_t);
var
  x: cell_t;
  n: 0..2;
begin
  x := frame[f].cells[frame[f].cells_left];
  frame[f].held := false;
  frame[f].cells_left := frame[f].cells_left + 1;
  n := live_count(f);
  for s := 0 to 1 do
    if is_live(2 * f + s) & copy[2 * f + s].state != C_PROV then
      copy[2 * f + s].counted := frame[f].cells_left;
    end;
  end;
  cell_count[x] := n;
  if n = 0 then
    free_cell(x);
  end;
end;

function free_cell_found(): boolean;
begin
  return exists x: cell_t do cell_free[x] end;
end;

procedure allocate(f: frame_t; x: cell_t);
begin
  assert cell_free[x] "allocation of a cell in use";
  cell_free[x] := false;
  frame[f].cells[frame[f].cells_left] := x;
  frame[f].held := true;
end;

-- frame record goes idle once its copies are gone
procedure retire(f: frame_t);
begin
  if frame[f].phase = F_CLOSED & !is_live(2 * f) & !is_live(2 * f + 1) then
    undefine frame[f];
    frame[f].phase := F_CLOSED;
  end;
end;

-- frame closed: lane takes its next frame
procedure try_close(l: lane_t);
var
  f: frame_t;
begin
  f := lane_frame(l, next_frame[l]);
  if frame[f].phase = F_TAIL & frame[f].commit_done & !frame[f].held then
    for s := 0 to 1 do
      assert copy[2 * f + s].state != C_PROV "copy undecided at the close";
    end;
    frame[f].phase := F_CLOSED;
    next_frame[l] := next_frame[l] + 1;
    retire(f);
  end;
end;

function frame_done(f: frame_t): boolean;
begin
  return frame[f].phase = F_CLOSED
    & !is_live(2 * f) & !is_live(2 * f + 1);
end;

function quiescent(): boolean;
begin
  for l: lane_t do
    if next_frame[l] != lane_frames(l) then
      return false;
    end;
  end;
  for f: frame_t do
    if !frame_done(f) then
      return false;
    end;
  end;
  for x: cell_t do
    if !cell_free[x] then
      return false;
    end;
  end;
  return true;
end;

-- first halfword of a frame
ruleset l: lane_t; c: class_t; s: source_t; n: number_t; x: cell_t do
  rule "frame start"
    next_frame[l] < lane_frames(l)
    & frame[lane_frame(l, next_frame[l])].phase = F_IDLE
    & (cell_free[x] | !free_cell_found())
    & (s = 0 | n = 0)
    & (l != 0 | c = HSR)
    & (l != 1 | c != PLAIN)
    & (l != 2 | (c = PLAIN & s = 0 & n = 0))
  ==>
  var
    f: frame_t;
  begin
    f := lane_frame(l, next_frame[l]);
    frame[f].class := c;
    frame[f].source := s;
    frame[f].number := n;
    frame[f].bad := false;
    frame[f].cells_left := 0;
    frame[f].held := false;
    frame[f].check_done := false;
    frame[f].commit_done := false;
    copy[2 * f].state := C_PROV;
    copy[2 * f + 1].state := C_PROV;
    frame[f].phase := F_CELL1;
    if c = HSR then
      push_request(l, CHECK, true);
    end;
    if cell_free[x] then
      allocate(f, x);
    else
      frame[f].bad := true;
      excuse(f);
      kill(2 * f);
      kill(2 * f + 1);
    end;
  end;
end;

ruleset l: lane_t do
  rule "engine op"
    request_count[l] > 0
  ==>
  begin
    serve(l);
    try_close(l);
  end;
end;

ruleset l: lane_t; bad: boolean do
  rule "last word"
    next_frame[l] < lane_frames(l)
    & frame[lane_frame(l, next_frame[l])].phase = F_CELL1
  ==>
  var
    f: frame_t;
    good: boolean;
  begin
    f := lane_frame(l, next_frame[l]);
    frame[f].bad := frame[f].bad | bad;
    good := !frame[f].bad;
    if frame[f].held then
      if live_count(f) = 0 then
        frame[f].held := false;
        free_cell(frame[f].cells[frame[f].cells_left]);
        undefine frame[f].cells[frame[f].cells_left];
      else
        leave(f);
      end;
    end;
    frame[f].phase := F_TAIL;
    if l = 2 then
      push_request(l, COMMIT_I, good);
    elsif frame[f].class = HSR then
      push_request(l, COMMIT, good);
    elsif frame[f].class = PRP then
      push_request(l, CHECK_COMMIT, good);
    else
      -- plain ring frame goes to the interlink only
      if copy[2 * f].state = C_PROV then
        kill(2 * f);
      end;
      if copy[2 * f + 1].state = C_PROV then
        if good then
          link(2 * f + 1, false);
        else
          kill(2 * f + 1);
        end;
      end;
      frame[f].check_done := true;
      frame[f].commit_done := true;
    end;
    try_close(l);
  end;
end;

-- egress

ruleset p: port_t do
  rule "take head"
    in_service[p] = COPIES & head[p] != COPIES & copy[head[p]].state = C_READY
  ==>
  var
    c: copy_t;
  begin
    c := head[p];
    assert forall d: copy_t do
        (d != c & is_linked(d) & copy_port(d) = p & frame_lane(copy_frame(d)) = frame_lane(copy_frame(c)))
          -> copy_frame(d) > copy_frame(c)
      end "copies of one lane leave out of link order";
    unlink(c);
    copy[c].state := C_SVC;
    in_service[p] := c;
  end;

  rule "cell done"
    in_service[p] != COPIES
    & copy[in_service[p]].done < frame[copy_frame(in_service[p])].cells_left
  ==>
  var
    c: copy_t;
  begin
    c := in_service[p];
    assert copy[c].done < copy[c].counted "egress reads a cell it does not count";
    copy[c].done := copy[c].done + 1;
    release_cell(frame[copy_frame(c)].cells[copy[c].done - 1]);
    if (frame[copy_frame(c)].phase = F_TAIL | frame[copy_frame(c)].phase = F_CLOSED)
       & !frame[copy_frame(c)].held & copy[c].done = frame[copy_frame(c)].cells_left then
      undefine copy[c];
      copy[c].state := C_DONE;
      in_service[p] := COPIES;
      retire(copy_frame(c));
    end;
  end;

  rule "copy end"
    in_service[p] != COPIES
    & (frame[copy_frame(in_service[p])].phase = F_TAIL | frame[copy_frame(in_service[p])].phase = F_CLOSED)
    & !frame[copy_frame(in_service[p])].held
    & copy[in_service[p]].done = frame[copy_frame(in_service[p])].cells_left
  ==>
  var
    c: copy_t;
  begin
    c := in_service[p];
    undefine copy[c];
    copy[c].state := C_DONE;
    in_service[p] := COPIES;
    retire(copy_frame(c));
  end;

  rule "transmit abort"
    in_service[p] != COPIES & p = 2
  ==>
  var
    c: copy_t;
  begin
    c := in_service[p];
    kill(c);
    in_service[p] := COPIES;
    retire(copy_frame(c));
  end;
end;

-- sweep visit of the one table index
rule "sweep"
  entry.valid
==>
begin
  if entry.age >= MAX_AGE then
    aged[entry.source] := true;
    undefine entry;
    entry.valid := false;
  else
    entry.age := entry.age + 1;
  end;
end;

startstate
begin
  undefine frame;
  undefine copy;
  undefine requests;
  undefine entry;
  undefine cell_count;
  for f: frame_t do
    frame[f].phase := F_IDLE;
  end;
  for c: copy_t do
    copy[c].state := C_NONE;
  end;
  for l: lane_t do
    next_frame[l] := 0;
    request_count[l] := 0;
  end;
  for p: port_t do
    head[p] := COPIES;
    tail[p] := COPIES;
    in_service[p] := COPIES;
  end;
  for x: cell_t do
    cell_free[x] := true;
  end;
  entry.valid := false;
  for r: ring_t do
    check_collided[r] := false;
  end;
  for s: source_t do
    aged[s] := false;
    for n: number_t do
      delivered[s][n] := 0;
      good_arrived[s][n] := false;
      excused[s][n] := false;
      from_link[s][n] := false;
    end;
  end;
end;

-- ownership

invariant "a copy is in at most one list"
  forall c: copy_t do
    is_linked(c) ->
      (exists p: port_t do head[p] = c end
       | (copy[c].prev != COPIES & copy[copy[c].prev].next = c))
      & (copy[c].next = COPIES | copy[copy[c].next].prev = c)
      & (copy[c].next = COPIES -> tail[copy_port(c)] = c)
      & (copy[c].next != COPIES -> copy_port(copy[c].next) = copy_port(c))
  end;

invariant "list ends are linked copies of the port"
  forall p: port_t do
    (head[p] = COPIES) = (tail[p] = COPIES)
    & (head[p] != COPIES -> is_linked(head[p]) & copy_port(head[p]) = p & copy[head[p]].prev = COPIES)
    & (tail[p] != COPIES -> is_linked(tail[p]) & copy_port(tail[p]) = p & copy[tail[p]].next = COPIES)
  end;

invariant "cell counts match live copies"
  forall x: cell_t do
    !cell_free[x] & !cell_held(x) ->
      cell_count[x] >= 1
  end;

invariant "ring lists hold no pending copy"
  forall c: copy_t do
    copy[c].state = C_PEND -> copy_port(c) = 2
  end;

invariant "pending copy only before its commit"
  forall c: copy_t do
    copy[c].state = C_PEND -> !frame[copy_frame(c)].commit_done
  end;

-- data

invariant "interlink gets every good number exactly once"
  quiescent() ->
    forall s: source_t do
      forall n: number_t do
        (good_arrived[s][n] & !excused[s][n] & !aged[s] & !from_link[s][n]) -> delivered[s][n] = 1
      end
    end;

-- deadlock

liveness "every frame closes and every cell returns"
  quiescent();
