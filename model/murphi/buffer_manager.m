-- Slice buffer manager, queue table and frame builder chase, one rule firing per clock cycle

const
  QUEUES: 2;
  CELLS: 6;
  FRAME_CELLS: 3;
  RECYCLE_DEPTH: 2;
  PUSH_LEVEL: RECYCLE_DEPTH;

  -- Each switch turns off one hazard fix, so that make model can show the failure it prevents
  FIX_DROP_LAST_HOP: true;
  FIX_EMPTYING_ENQUEUE: true;
  FIX_HEAD_FORWARD: true;
  FIX_CHASE_FORWARD: true;
  FIX_PUSH_BEHIND_REFILL: true;

type
  cell_t: 0..CELLS-1;
  queue_t: 0..QUEUES-1;
  queue_choice_t: 0..QUEUES;
  length_t: 0..CELLS;
  position_t: 0..2*FRAME_CELLS-1;
  frame_count_t: 0..FRAME_CELLS;
  recycle_index_t: 0..RECYCLE_DEPTH-1;
  recycle_count_t: 0..RECYCLE_DEPTH;
  order_index_t: 0..CELLS-1;

  owner_t: enum { FREE, RECYCLED, SPARE, INGRESS, QUEUED, CHASED };

  -- The head descriptor is the head cell's number, so a stale descriptor shows as a mismatch
  entry_t: record
    head: cell_t;
    tail: cell_t;
    descriptor: cell_t;
    length: length_t;
  end;

var
  position: position_t;

  -- Queue table
  table: array[queue_t] of entry_t;

  -- Link memory, one word per cell in bank c % 2
  link: array[cell_t] of cell_t;

  -- Free list and allocator
  free_head: cell_t;
  free_count: length_t;
  recycle: array[recycle_index_t] of cell_t;
  recycle_count: recycle_count_t;
  spare_valid: boolean;
  spare: cell_t;
  pop_busy: boolean;

  -- Ingress
  header_valid: boolean;
  header_cell: cell_t;
  header_queue: queue_t;
  data_write_valid: boolean;
  data_write_cell: cell_t;

  -- Enqueue link write, waiting for the next odd cycle
  link_write_valid: boolean;
  link_write_address: cell_t;
  link_write_next: cell_t;

  -- Frame builder chase
  chase_active: boolean;
  chase_queue: queue_t;
  chase_count: frame_count_t;
  chase_keep: boolean;
  chase_cell: cell_t;
  chase_next: cell_t;

  -- Head write from the last hop
  head_write_valid: boolean;
  head_write_queue: queue_t;
  head_write_cell: cell_t;
  head_write_descriptor: cell_t;

  -- Reference state, not hardware
  owner: array[cell_t] of owner_t;
  written: array[cell_t] of boolean;
  order: array[queue_t] of array[order_index_t] of cell_t;
  order_count: array[queue_t] of length_t;

-- Reference queue helpers

procedure order_push(q: queue_t; c: cell_t);
begin
  assert order_count[q] < CELLS "reference queue overflow";
  order[q][order_count[q]] := c;
  order_count[q] := order_count[q] + 1;
end;

procedure order_pop(q: queue_t);
begin
  for i: order_index_t do
    if i + 1 < order_count[q] then
      order[q][i] := order[q][i + 1];
    end;
  end;
  order_count[q] := order_count[q] - 1;
  undefine order[q][order_count[q]];
end;

procedure recycle_pop();
begin
  for i: recycle_index_t do
    if i + 1 < recycle_count then
      recycle[i] := recycle[i + 1];
    end;
  end;
  recycle_count := recycle_count - 1;
  undefine recycle[recycle_count];
end;

function oldest_is(q: queue_t; c: cell_t): boolean;
begin
  return order_count[q] > 0 & order[q][0] = c;
end;

-- Structure walk, used when no operation is in flight

function structures_match(): boolean;
var
  seen: array[cell_t] of boolean;
  c: cell_t;
begin
  for i: cell_t do
    seen[i] := false;
  end;

  -- queues, in order
  for q: queue_t do
    if table[q].length != order_count[q] then
      return false;
    end;
    if table[q].length > 0 then
      if isundefined(table[q].head) | isundefined(table[q].descriptor) | isundefined(table[q].tail) then
        return false;
      end;
      if table[q].descriptor != table[q].head then
        return false;
      end;
      c := table[q].head;
      for i: order_index_t do
        if i < table[q].length then
          if order[q][i] != c | seen[c] | owner[c] != QUEUED then
            return false;
          end;
          seen[c] := true;
          if i + 1 < table[q].length then
            if isundefined(link[c]) then
              return false;
            end;
            c := link[c];
          end;
        end;
      end;
      if table[q].tail != c then
        return false;
      end;
    end;
  end;

  -- free list
  if free_count > 0 then
    c := free_head;
    for i: order_index_t do
      if i < free_count then
        if seen[c] | owner[c] != FREE then
          return false;
        end;
        seen[c] := true;
        if i + 1 < free_count then
          if isundefined(link[c]) then
            return false;
          end;
          c := link[c];
        end;
      end;
    end;
  end;

  -- recycle FIFO and spare register
  for i: recycle_index_t do
    if i < recycle_count then
      if seen[recycle[i]] | owner[recycle[i]] != RECYCLED then
        return false;
      end;
      seen[recycle[i]] := true;
    end;
  end;
  if spare_valid then
    if seen[spare] | owner[spare] != SPARE then
      return false;
    end;
    seen[spare] := true;
  end;

  for i: cell_t do
    if !seen[i] then
      return false;
    end;
  end;
  return true;
end;

function cells_held(): length_t;
var
  total: 0..3*CELLS;
begin
  total := free_count + recycle_count;
  for q: queue_t do
    total := total + table[q].length;
  end;
  if spare_valid then
    total := total + 1;
  end;
  if header_valid then
    total := total + 1;
  end;
  if chase_active then
    total := total + chase_count - position / 2;
  end;
  return total;
end;

-- One clock cycle. arrive is the queue of a header beat taken this cycle, pick the queue granted
-- at frame start; the value QUEUES means none.

procedure cycle(arrive: queue_choice_t; pick: queue_choice_t);
var
  even: boolean;
  hop: frame_count_t;
  granted: boolean;
  granted_count: frame_count_t;
  granted_left: length_t;
  head: cell_t;
  descriptor: cell_t;
  cancel_head_write: boolean;
  chase_bank_read: boolean;
  chase_bank: 0..1;
  link_write_now: boolean;
  link_write_bank: 0..1;
  q: queue_t;
  x: cell_t;
  old_length: length_t;
  old_tail: cell_t;
  empty_now: boolean;
  refilled: boolean;
  arriving_valid: boolean;
  arriving: cell_t;
  popped: cell_t;
  pop_done: boolean;
  start_recycle_count: recycle_count_t;
begin
  even := position % 2 = 0;
  hop := position / 2;
  granted := false;
  cancel_head_write := false;
  chase_bank_read := false;
  link_write_now := false;
  arriving_valid := false;
  granted_count := 0;

  -- Grant at frame start
  if pick < QUEUES then
    assert !chase_active "grant while the previous frame is still chasing";
    old_length := table[pick].length;
    if FIX_HEAD_FORWARD & head_write_valid & head_write_queue = pick then
      head := head_write_cell;
      descriptor := head_write_descriptor;
      cancel_head_write := true;
    else
      assert !isundefined(table[pick].head) "queue table holds no head for a nonempty queue";
      head := table[pick].head;
      descriptor := table[pick].descriptor;
    end;
    assert descriptor = head "head descriptor does not belong to the head cell";
    assert oldest_is(pick, head) "grant starts from a cell that is not the queue's oldest";
    order_pop(pick);
    owner[head] := CHASED;

    if old_length < FRAME_CELLS then
      granted_count := old_length;
    else
      granted_count := FRAME_CELLS;
    end;
    granted_left := old_length - granted_count;
    granted := true;

    chase_active := true;
    chase_queue := pick;
    chase_count := granted_count;
    chase_keep := granted_left > 0 | !FIX_DROP_LAST_HOP;
    chase_cell := head;
  end;

  -- Head write from the previous frame's last hop. Hop k reads in cycle 2k of the frame, so this write
  -- lands in cycle 0 of the next frame, where a grant of the same queue takes the head from it instead.
  if head_write_valid then
    if !cancel_head_write then
      table[head_write_queue].head := head_write_cell;
      table[head_write_queue].descriptor := head_write_descriptor;
    end;
    head_write_valid := false;
    undefine head_write_queue;
    undefine head_write_cell;
    undefine head_write_descriptor;
  end;

  -- Chase hop, on the read slot of the current cell's bank
  if chase_active & even then
    if hop + 1 < chase_count | (hop + 1 = chase_count & chase_keep) then
      chase_bank_read := true;
      chase_bank := chase_cell % 2;
      if FIX_CHASE_FORWARD & link_write_valid & link_write_address = chase_cell then
        chase_next := link_write_next;
      else
        assert !isundefined(link[chase_cell]) "chase reads a link word that holds no successor";
        chase_next := link[chase_cell];
      end;
    end;
  end;

  -- Enqueue link write, in the first odd cycle after the enqueue. A hop that reads the same word in the
  -- even cycle before it takes the data from the write register.
  if !even & link_write_valid then
    link_write_now := true;
    link_write_bank := link_write_address % 2;
    link[link_write_address] := link_write_next;
    link_write_valid := false;
    undefine link_write_address;
    undefine link_write_next;
  end;

  -- Cell read and recycle, on the odd read phase of the cell buffer
  if chase_active & !even then
    assert owner[chase_cell] = CHASED "frame reads a cell it does not own";
    assert written[chase_cell] "frame reads a cell whose data was never written";
    written[chase_cell] := false;
    owner[chase_cell] := RECYCLED;
    arriving_valid := true;
    arriving := chase_cell;
    undefine link[chase_cell];

    if hop + 1 < chase_count then
      assert oldest_is(chase_queue, chase_next) "chase finds a cell that is not the queue's next";
      order_pop(chase_queue);
      owner[chase_next] := CHASED;
      chase_cell := chase_next;
    else
      if chase_keep then
        assert oldest_is(chase_queue, chase_next) "last hop finds a head that is not the queue's oldest";
        head_write_valid := true;
        head_write_queue := chase_queue;
        head_write_cell := chase_next;
        head_write_descriptor := chase_next;
      end;
      chase_active := false;
      undefine chase_queue;
      chase_count := 0;
      chase_keep := false;
      undefine chase_cell;
    end;
    undefine chase_next;
  end;

  -- Cell data write held over from an enqueue in an odd cycle
  if data_write_valid then
    assert even "cell data write outside the write phase";
    assert !written[data_write_cell] "cell data overwritten before it was read";
    written[data_write_cell] := true;
    data_write_valid := false;
    undefine data_write_cell;
  end;

  -- Enqueue of the header taken last cycle, decided on the table as it was at the start of the cycle
  if header_valid then
    q := header_queue;
    x := header_cell;
    old_length := table[q].length;
    if FIX_EMPTYING_ENQUEUE & granted & pick = q then
      empty_now := granted_left = 0;
    else
      empty_now := old_length = 0;
    end;
    if !empty_now then
      assert !isundefined(table[q].tail) "enqueue links behind a queue that has no tail";
      old_tail := table[q].tail;
    end;
  end;

  -- Table update of a granted queue
  if granted then
    table[pick].length := granted_left;
    if granted_left = 0 then
      undefine table[pick].head;
      undefine table[pick].descriptor;
      undefine table[pick].tail;
    end;
  end;

  if header_valid then
    if empty_now then
      table[q].head := x;
      table[q].descriptor := x;
    else
      assert !link_write_valid "two enqueue link writes pending";
      link_write_valid := true;
      link_write_address := old_tail;
      link_write_next := x;
    end;
    table[q].tail := x;
    table[q].length := table[q].length + 1;

    assert owner[x] = INGRESS "enqueued cell is not held by ingress";
    owner[x] := QUEUED;
    order_push(q, x);
    if even then
      assert !written[x] "cell data overwritten before it was read";
      written[x] := true;
    else
      data_write_valid := true;
      data_write_cell := x;
    end;
    header_valid := false;
    undefine header_queue;
    undefine header_cell;
  end;

  -- Allocator: recycled cells first, a free-list pop on a spare read slot only when none is left
  pop_done := pop_busy;
  start_recycle_count := recycle_count;
  refilled := false;
  if pop_busy then
    popped := free_head;
    assert owner[popped] = FREE "free list pop returns a cell that is not free";
    if free_count > 1 then
      assert !isundefined(link[popped]) "free list word holds no successor";
      free_head := link[popped];
    else
      undefine free_head;
    end;
    free_count := free_count - 1;
    undefine link[popped];
    owner[popped] := SPARE;
    spare_valid := true;
    spare := popped;
    pop_busy := false;
  elsif !spare_valid then
    if recycle_count > 0 then
      refilled := true;
      spare_valid := true;
      spare := recycle[0];
      owner[spare] := SPARE;
      recycle_pop();
    elsif free_count > 0 & even then
      if !chase_bank_read | chase_bank != free_head % 2 then
        pop_busy := true;
      end;
    end;
  end;

  -- Header beat takes the spare cell
  if arrive < QUEUES then
    assert spare_valid & !refilled & !pop_done "header taken with no spare cell";
    owner[spare] := INGRESS;
    header_valid := true;
    header_cell := spare;
    header_queue := arrive;
    spare_valid := false;
    undefine spare;
  end;

  -- Free-list push on a spare write slot. When a refill takes the front entry in the same cycle, the push
  -- takes the entry behind it, because a push left for a later cycle can meet an enqueue link write in its
  -- bank while a frame cell arrives, and the FIFO then overflows.
  if !even & start_recycle_count >= PUSH_LEVEL & recycle_count > 0 & !pop_done & (FIX_PUSH_BEHIND_REFILL | !refilled) then
    if !link_write_now | link_write_bank != recycle[0] % 2 then
      x := recycle[0];
      if free_count > 0 then
        link[x] := free_head;
      end;
      free_head := x;
      free_count := free_count + 1;
      owner[x] := FREE;
      recycle_pop();
    end;
  end;

  -- Recycled cell from the frame
  if arriving_valid then
    assert recycle_count < RECYCLE_DEPTH "recycle FIFO overflow";
    recycle[recycle_count] := arriving;
    recycle_count := recycle_count + 1;
  end;

  if position = 2*FRAME_CELLS - 1 then
    position := 0;
  else
    position := position + 1;
  end;
end;

-- Rules

ruleset arrive: queue_choice_t do
  ruleset pick: queue_choice_t do
    rule "cycle"
      (arrive = QUEUES | (spare_valid & !header_valid)) &
      (pick = QUEUES | (position = 0 & table[pick].length > 0))
    ==>
    begin
      cycle(arrive, pick);
    end;
  end;
end;

startstate
begin
  position := 0;
  for q: queue_t do
    undefine table[q].head;
    undefine table[q].tail;
    undefine table[q].descriptor;
    table[q].length := 0;
    for i: order_index_t do
      undefine order[q][i];
    end;
    order_count[q] := 0;
  end;

  for c: cell_t do
    if c + 1 < CELLS then
      link[c] := c + 1;
    else
      undefine link[c];
    end;
    owner[c] := FREE;
    written[c] := false;
  end;
  free_head := 0;
  free_count := CELLS;

  for i: recycle_index_t do
    undefine recycle[i];
  end;
  recycle_count := 0;
  spare_valid := false;
  undefine spare;
  pop_busy := false;

  header_valid := false;
  undefine header_cell;
  undefine header_queue;
  data_write_valid := false;
  undefine data_write_cell;

  link_write_valid := false;
  undefine link_write_address;
  undefine link_write_next;

  chase_active := false;
  undefine chase_queue;
  chase_count := 0;
  chase_keep := false;
  undefine chase_cell;
  undefine chase_next;

  head_write_valid := false;
  undefine head_write_queue;
  undefine head_write_cell;
  undefine head_write_descriptor;
end;

-- Properties

invariant "every cell is held in exactly one place"
  cells_held() = CELLS;

invariant "queues and free list match the cells' owners when the pipeline is idle"
  (chase_active | header_valid | data_write_valid | link_write_valid | head_write_valid | pop_busy)
  | structures_match();

liveness "the slice can always drain"
  forall c: cell_t do owner[c] = FREE | owner[c] = RECYCLED | owner[c] = SPARE end;
