-- Frame promises, plane FIFOs, link credit and core reset between the slices, the distributor and the planes

const
  SLICES: 1;
  PLANES: 2;
  FRAMES_OUTSTANDING: 2;
  FIFO_DEPTH: 2;
  PLANE_BUFFER: 2;
  CREDIT_MAX: 3;
  LINK_DEPTH: 3;
  STATUS_DEPTH: 2;

  -- Each switch turns off one part of the credit rule. make model runs the ones whose removal fails.
  ABSOLUTE_AFTER_RESET: true;
  FIRST_ABSOLUTE_ONLY: true;
  SETTLE_BEFORE_REQUEST: true;
  ANSWER_WITHIN_INTERVAL: true;

  -- Off, frame_go goes to whichever slice finds room first, and a refused slice can wait for ever
  OWED_FRAME: true;

type
  slice_t: 0..SLICES-1;
  slice_choice_t: 0..SLICES;
  wait_t: 0..SLICES;
  plane_t: 0..PLANES-1;
  plane_choice_t: 0..PLANES;
  frame_index_t: 0..FRAMES_OUTSTANDING-1;
  frame_count_t: 0..FRAMES_OUTSTANDING;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  promise_t: 0..SLICES*FRAMES_OUTSTANDING;
  buffer_t: 0..PLANE_BUFFER;
  return_t: 0..2*CREDIT_MAX;
  credit_t: 0..CREDIT_MAX;
  link_index_t: 0..LINK_DEPTH-1;
  link_count_t: 0..LINK_DEPTH;
  status_index_t: 0..STATUS_DEPTH-1;
  status_count_t: 0..STATUS_DEPTH;
  bit_t: 0..1;

  -- restart is reference state. It marks a slice's first cell for a plane after a core reset, where
  -- the slice's frame numbers start again.
  cell_t: record
    source: slice_t;
    restart: boolean;
    frame: bit_t;
  end;

  frame_t: record
    granted: boolean;
    plane: plane_t;
  end;

  message_kind_t: enum { CELL, REQUEST };

  message_t: record
    kind: message_kind_t;
    cell: cell_t;
    cut: boolean;
  end;

  status_t: record
    returns: return_t;
    absolute_valid: boolean;
    absolute: buffer_t;
  end;

  link_state_t: enum { WAITING, RUNNING };

var
  in_reset: boolean;

  -- Slices
  frames: array[slice_t] of array[frame_index_t] of frame_t;
  frame_count: array[slice_t] of frame_count_t;
  frame_number: array[slice_t] of bit_t;

  -- Distributor. owed = SLICES when no slice is owed a frame.
  turn: slice_t;
  owed: slice_choice_t;
  promised: array[plane_t] of promise_t;
  fifo: array[plane_t] of array[fifo_index_t] of cell_t;
  fifo_count: array[plane_t] of fifo_count_t;
  link_state: array[plane_t] of link_state_t;
  credit: array[plane_t] of credit_t;
  credit_error: array[plane_t] of boolean;
  request_due: array[plane_t] of boolean;
  request_sent: array[plane_t] of boolean;

  -- Plane link and status channel, both in order
  link: array[plane_t] of array[link_index_t] of message_t;
  link_count: array[plane_t] of link_count_t;
  status: array[plane_t] of array[status_index_t] of status_t;
  status_count: array[plane_t] of status_count_t;

  -- Planes
  occupancy: array[plane_t] of buffer_t;
  returns_pending: array[plane_t] of return_t;
  answer_due: array[plane_t] of boolean;

  -- Reference state, not hardware
  last_seen: array[plane_t] of array[slice_t] of cell_t;
  restart_next: array[plane_t] of array[slice_t] of boolean;
  loaded: array[plane_t] of boolean;
  refused: array[slice_t] of boolean;
  waited: array[slice_t] of wait_t;

-- Helpers

procedure fifo_pop(p: plane_t);
begin
  for i: fifo_index_t do
    if i + 1 < fifo_count[p] then
      fifo[p][i] := fifo[p][i + 1];
    end;
  end;
  fifo_count[p] := fifo_count[p] - 1;
  undefine fifo[p][fifo_count[p]];
end;

procedure link_pop(p: plane_t);
begin
  for i: link_index_t do
    if i + 1 < link_count[p] then
      link[p][i] := link[p][i + 1];
    end;
  end;
  link_count[p] := link_count[p] - 1;
  undefine link[p][link_count[p]];
end;

procedure status_pop(p: plane_t);
begin
  for i: status_index_t do
    if i + 1 < status_count[p] then
      status[p][i] := status[p][i + 1];
    end;
  end;
  status_count[p] := status_count[p] - 1;
  undefine status[p][status_count[p]];
end;

procedure frame_pop(s: slice_t);
begin
  for i: frame_index_t do
    if i + 1 < frame_count[s] then
      frames[s][i] := frames[s][i + 1];
    end;
  end;
  frame_count[s] := frame_count[s] - 1;
  undefine frames[s][frame_count[s]];
end;

function link_cells(p: plane_t): link_count_t;
var
  total: link_count_t;
begin
  total := 0;
  for i: link_index_t do
    if i < link_count[p] then
      if link[p][i].kind = CELL & !link[p][i].cut then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function status_returns(p: plane_t): 0..STATUS_DEPTH*2*CREDIT_MAX;
var
  total: 0..STATUS_DEPTH*2*CREDIT_MAX;
begin
  total := 0;
  for i: status_index_t do
    if i < status_count[p] then
      total := total + status[p][i].returns;
    end;
  end;
  return total;
end;

-- A credit request or its answer is still on its way
function request_outstanding(p: plane_t): boolean;
begin
  if answer_due[p] then
    return true;
  end;
  for i: link_index_t do
    if i < link_count[p] then
      if link[p][i].kind = REQUEST then
        return true;
      end;
    end;
  end;
  for i: status_index_t do
    if i < status_count[p] then
      if status[p][i].absolute_valid then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure link_clear(p: plane_t);
begin
  for i: fifo_index_t do
    undefine fifo[p][i];
  end;
  fifo_count[p] := 0;
  promised[p] := 0;
  credit_error[p] := false;
end;

procedure link_restart(p: plane_t);
begin
  loaded[p] := false;
  request_sent[p] := false;
  if ABSOLUTE_AFTER_RESET then
    link_state[p] := WAITING;
    credit[p] := 0;
    request_due[p] := true;
  else
    link_state[p] := RUNNING;
    credit[p] := PLANE_BUFFER;
    request_due[p] := false;
  end;
end;

-- Frame starts come to the slices in turn. frame_go when every plane FIFO has room for one more cell
-- after the promised ones and no other slice is owed a frame; the first slice refused for room is owed one.

function room(): boolean;
begin
  return forall p: plane_t do fifo_count[p] + promised[p] < FIFO_DEPTH end;
end;

function may_go(s: slice_t): boolean;
begin
  return room() & (!OWED_FRAME | owed = SLICES | owed = s);
end;

ruleset granted: boolean do
  rule "frame start"
    !in_reset & (frame_count[turn] < FRAMES_OUTSTANDING | !may_go(turn))
  ==>
  var
    s: slice_t;
  begin
    s := turn;
    if may_go(s) then
      for p: plane_t do
        promised[p] := promised[p] + 1;
      end;
      frames[s][frame_count[s]].granted := granted;
      frames[s][frame_count[s]].plane := 0;
      frame_count[s] := frame_count[s] + 1;
      owed := SLICES;
      refused[s] := false;
      waited[s] := 0;
      for r: slice_t do
        if r != s & refused[r] then
          assert waited[r] < SLICES - 1 "a refused slice waits while another slice is granted twice";
          waited[r] := waited[r] + 1;
        end;
      end;
    else
      if OWED_FRAME & owed = SLICES & !room() then
        owed := s;
      end;
      refused[s] := true;
    end;
    turn := (turn + 1) % SLICES;
  end;
end;

-- Slot of the oldest frame for its next plane: a cell for a granted frame, nothing for an idle one

ruleset s: slice_t do
  rule "frame slot"
    !in_reset & frame_count[s] > 0
  ==>
  var
    p: plane_t;
  begin
    p := frames[s][0].plane;
    assert promised[p] > 0 "frame slot with no promise";
    promised[p] := promised[p] - 1;
    if frames[s][0].granted then
      assert fifo_count[p] < FIFO_DEPTH "plane FIFO overflow";
      fifo[p][fifo_count[p]].source := s;
      fifo[p][fifo_count[p]].restart := restart_next[p][s];
      restart_next[p][s] := false;
      fifo[p][fifo_count[p]].frame := frame_number[s];
      fifo_count[p] := fifo_count[p] + 1;
    end;
    if p = PLANES - 1 then
      if frames[s][0].granted then
        frame_number[s] := 1 - frame_number[s];
      end;
      frame_pop(s);
    else
      frames[s][0].plane := p + 1;
    end;
  end;
end;

-- Link sender

ruleset p: plane_t do
  rule "send cell"
    !in_reset & link_state[p] = RUNNING & credit[p] > 0 & fifo_count[p] > 0 & link_count[p] < LINK_DEPTH
  ==>
  begin
    link[p][link_count[p]].kind := CELL;
    link[p][link_count[p]].cell := fifo[p][0];
    link[p][link_count[p]].cut := false;
    link_count[p] := link_count[p] + 1;
    credit[p] := credit[p] - 1;
    fifo_pop(p);
  end;

  -- The plane answers a request within a bounded time or never. A request is sent only once every
  -- earlier answer has had that time to arrive, so that the first answer after it is its own.
  rule "send credit request"
    !in_reset & link_state[p] = WAITING & link_count[p] < LINK_DEPTH &
    (request_due[p] & !SETTLE_BEFORE_REQUEST | !ANSWER_WITHIN_INTERVAL | !request_outstanding(p))
  ==>
  begin
    link[p][link_count[p]].kind := REQUEST;
    undefine link[p][link_count[p]].cell;
    link[p][link_count[p]].cut := false;
    link_count[p] := link_count[p] + 1;
    request_due[p] := false;
    request_sent[p] := true;
  end;
end;

-- Status receiver

ruleset p: plane_t do
  rule "status word"
    status_count[p] > 0
  ==>
  begin
    if in_reset then
      -- a word that arrives during the reset is lost
    elsif link_state[p] = WAITING then
      if status[p][0].absolute_valid & (request_sent[p] | !SETTLE_BEFORE_REQUEST) then
        credit[p] := status[p][0].absolute;
        link_state[p] := RUNNING;
        loaded[p] := true;
      end;
    else
      if status[p][0].absolute_valid & !FIRST_ABSOLUTE_ONLY then
        credit[p] := status[p][0].absolute;
      elsif credit[p] + status[p][0].returns > CREDIT_MAX then
        credit[p] := CREDIT_MAX;
        credit_error[p] := true;
      else
        credit[p] := credit[p] + status[p][0].returns;
      end;
    end;
    status_pop(p);
  end;
end;

-- Plane

ruleset p: plane_t do
  ruleset answer: boolean do
    rule "plane takes link message"
      link_count[p] > 0 & (answer | link[p][0].kind = REQUEST)
    ==>
    var
      c: cell_t;
    begin
      if link[p][0].kind = REQUEST then
        -- a plane that is not ready may drop a request
        if answer then
          answer_due[p] := true;
        end;
      elsif !link[p][0].cut then
        assert occupancy[p] < PLANE_BUFFER "plane buffer overflow";
        occupancy[p] := occupancy[p] + 1;
        c := link[p][0].cell;
        if !c.restart & !isundefined(last_seen[p][c.source].frame) then
          assert c.frame != last_seen[p][c.source].frame "plane receives a slice's cells out of frame order";
        end;
        last_seen[p][c.source] := c;
      end;
      link_pop(p);
    end;
  end;

  rule "plane drains a cell"
    occupancy[p] > 0
  ==>
  begin
    occupancy[p] := occupancy[p] - 1;
    returns_pending[p] := returns_pending[p] + 1;
  end;

  -- An answer gives the free space less the credits still owed and carries no return, since a waiting
  -- link ignores the returned field of the word that loads it. The owed credits follow in later words.
  rule "plane sends status word"
    status_count[p] < STATUS_DEPTH & (returns_pending[p] > 0 | answer_due[p])
  ==>
  begin
    status[p][status_count[p]].absolute_valid := answer_due[p];
    if answer_due[p] then
      status[p][status_count[p]].absolute := PLANE_BUFFER - occupancy[p] - returns_pending[p];
      status[p][status_count[p]].returns := 0;
    else
      undefine status[p][status_count[p]].absolute;
      status[p][status_count[p]].returns := returns_pending[p];
      returns_pending[p] := 0;
    end;
    status_count[p] := status_count[p] + 1;
    answer_due[p] := false;
  end;
end;

-- Core reset: slices and distributor restart, planes and the words on the wires go on

ruleset cut: boolean do
  rule "core reset"
    !in_reset
  ==>
  begin
    in_reset := true;
    turn := 0;
    owed := SLICES;
    for s: slice_t do
      refused[s] := false;
      waited[s] := 0;
      for i: frame_index_t do
        undefine frames[s][i];
      end;
      frame_count[s] := 0;
      frame_number[s] := 0;
    end;
    for p: plane_t do
      link_clear(p);
      undefine credit[p];
      undefine link_state[p];
      request_due[p] := false;
      request_sent[p] := false;
      loaded[p] := false;
      for s: slice_t do
        restart_next[p][s] := true;
      end;
      if cut & link_count[p] > 0 then
        if link[p][link_count[p] - 1].kind = CELL then
          link[p][link_count[p] - 1].cut := true;
        end;
      end;
    end;
  end;
end;

rule "core reset ends"
  in_reset
==>
begin
  in_reset := false;
  for p: plane_t do
    link_restart(p);
  end;
end;

-- Power-on is a core reset with the planes empty

startstate
begin
  in_reset := false;
  turn := 0;
  owed := SLICES;
  for s: slice_t do
    refused[s] := false;
    waited[s] := 0;
    for i: frame_index_t do
      undefine frames[s][i];
    end;
    frame_count[s] := 0;
    frame_number[s] := 0;
  end;
  for p: plane_t do
    link_clear(p);
    link_restart(p);
    for i: link_index_t do
      undefine link[p][i];
    end;
    link_count[p] := 0;
    for i: status_index_t do
      undefine status[p][i];
    end;
    status_count[p] := 0;
    occupancy[p] := 0;
    returns_pending[p] := 0;
    answer_due[p] := false;
    for s: slice_t do
      undefine last_seen[p][s];
      restart_next[p][s] := true;
    end;
  end;
end;

-- Properties

invariant "no credit is lost or doubled once the counter is loaded"
  forall p: plane_t do
    in_reset | !loaded[p]
    | credit[p] + link_cells(p) + occupancy[p] + returns_pending[p] + status_returns(p) = PLANE_BUFFER
  end;

-- With a counter that restarts at its reset value, saturation is expected, and the run looks for the overflow
invariant "no credit return saturates the counter"
  !ABSOLUTE_AFTER_RESET | forall p: plane_t do !credit_error[p] end;

invariant "frame promises match the frames in flight"
  forall p: plane_t do fifo_count[p] + promised[p] <= FIFO_DEPTH end;

liveness "every plane can drain with its full credit back"
  !in_reset &
  forall p: plane_t do
    link_state[p] = RUNNING & credit[p] = PLANE_BUFFER & fifo_count[p] = 0 & link_count[p] = 0 &
    status_count[p] = 0 & occupancy[p] = 0 & returns_pending[p] = 0 & !answer_due[p]
  end &
  forall s: slice_t do frame_count[s] = 0 end;
