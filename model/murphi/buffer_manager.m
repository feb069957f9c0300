-- Slice buffer manager, queue table and frame builder chase, one rule firing per clock cycle

const
  QUEUES: 2;
  CELLS: 6;
  FRAME_CELLS: 3;
  RECYCLE_DEPTH: 2;

  -- Each switch turns off one hazard fix, or delays the link write, so that make model can show the failure
  FIX_DROP_LAST_HOP: true;
  FIX_EMPTYING_ENQUEUE: true;
  FIX_HEAD_FORWARD: true;
  FIX_RETURN_REGISTER: true;
  LATE_LINK_WRITE: false;

type
  cell_t: 0..CELLS-1;
  fresh_t: 0..CELLS;
  queue_t: 0..QUEUES-1;
  queue_choice_t: 0..QUEUES;
  length_t: 0..CELLS;
  position_t: 0..2*FRAME_CELLS-1;
  slot_t: 0..FRAME_CELLS-1;
  frame_count_t: 0..FRAME_CELLS;
  recycle_index_t: 0..RECYCLE_DEPTH-1;
  recycle_count_t: 0..RECYCLE_DEPTH;
  order_index_t: 0..CELLS-1;
  bank_t: 0..1;

  owner_t: enum { FRESH, FREE, POPPED, ALLOCATED, QUEUED, CHASED, RECYCLED, RETURNING };

  -- The head descriptor is the head cell's number, so a stale descriptor shows as a mismatch
  entry_t: record
    head: cell_t;
    tail: cell_t;
    descriptor: cell_t;
    length: length_t;
  end;

  link_write_t: record
    valid: boolean;
    address: cell_t;
    next: cell_t;
  end;

var
  position: position_t;

  -- Queue table
  table: array[queue_t] of entry_t;

  -- Link memory, one word per cell in bank c % 2
  link: array[cell_t] of cell_t;

  -- Enqueue link write: taken at the enqueue, registered in the next odd cycle, written in the odd cycle
  -- after that. The late stage is used only by the variant that writes one slot later.
  link_pending: link_write_t;
  link_late: link_write_t;
  link_register: link_write_t;

  -- Allocation register, never-used cells and popped cell
  alloc_valid: boolean;
  alloc_cell: cell_t;
  fresh_next: fresh_t;
  popped_valid: boolean;
  popped_cell: cell_t;

  -- Free list, with the next pointer of a pop in flight
  free_head: cell_t;
  free_count: length_t;
  pop_data: boolean;
  pop_next: cell_t;

  -- Recycle FIFO and return register
  recycle: array[recycle_index_t] of cell_t;
  recycle_count: recycle_count_t;
  return_valid: boolean;
  return_cell: cell_t;

  -- Grant, registered in phase 0 for the chase start in phase 1
  granted: boolean;
  granted_queue: queue_t;
  granted_head: cell_t;
  granted_count: frame_count_t;
  granted_more: boolean;
  forward: boolean;

  -- Chase of the frame granted last
  chase_queue: queue_t;
  chase_left: boolean;
  chase_count: frame_count_t;
  hops_left: frame_count_t;
  chase_cell: cell_t;
  chase_data: boolean;
  chase_next: cell_t;
  slot: array[slot_t] of cell_t;

  -- Head write from the last hop, in phase 3
  head_write_valid: boolean;
  head_write_queue: queue_t;
  head_write_cell: cell_t;

  -- Output frame, one period behind the chase
  out_count: frame_count_t;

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

function pending_write_to(w: link_write_t; c: cell_t): boolean;
begin
  return w.valid & w.address = c;
end;

procedure clear_write(var w: link_write_t);
begin
  w.valid := false;
  undefine w.address;
  undefine w.next;
end;

function output_left(): frame_count_t;
begin
  if out_count > position / 2 then
    return out_count - position / 2;
  else
    return 0;
  end;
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

  -- recycle FIFO, return register, allocation and popped registers, never-used cells
  for i: recycle_index_t do
    if i < recycle_count then
      if seen[recycle[i]] | owner[recycle[i]] != RECYCLED then
        return false;
      end;
      seen[recycle[i]] := true;
    end;
  end;
  if return_valid then
    if seen[return_cell] | owner[return_cell] != RETURNING then
      return false;
    end;
    seen[return_cell] := true;
  end;
  if alloc_valid then
    if seen[alloc_cell] | owner[alloc_cell] != ALLOCATED then
      return false;
    end;
    seen[alloc_cell] := true;
  end;
  if popped_valid then
    if seen[popped_cell] | owner[popped_cell] != POPPED then
      return false;
    end;
    seen[popped_cell] := true;
  end;
  for i: cell_t do
    if i >= fresh_next then
      if seen[i] | owner[i] != FRESH then
        return false;
      end;
      seen[i] := true;
    end;
  end;

  for i: cell_t do
    if !seen[i] then
      return false;
    end;
  end;
  return true;
end;

function in_flight(): boolean;
begin
  return granted | hops_left > 0 | chase_data | chase_count > 0 | output_left() > 0 | head_write_valid
         | link_pending.valid | link_late.valid | link_register.valid | pop_data;
end;

function cells_held(): length_t;
var
  total: 0..4*CELLS;
begin
  total := CELLS - fresh_next + free_count + recycle_count + chase_count + output_left();
  for q: queue_t do
    total := total + table[q].length;
  end;
  if alloc_valid then
    total := total + 1;
  end;
  if popped_valid then
    total := total + 1;
  end;
  if return_valid then
    total := total + 1;
  end;
  return total;
end;

-- One clock cycle. arrive is the queue of a cell enqueued this cycle, pick the queue granted at frame
-- start; the value QUEUES means none. Every decision reads the state at the start of the cycle.

procedure cycle(arrive: queue_choice_t; pick: queue_choice_t);
var
  even: boolean;
  k: slot_t;
  chase_read: boolean;
  chase_bank: bank_t;
  refill: boolean;
  take_recycled: boolean;
  take_fresh: boolean;
  take_popped: boolean;
  pop: boolean;
  recycled_valid: boolean;
  recycled_cell: cell_t;
  overflow: boolean;
  push: boolean;
  push_cell: cell_t;
  return_next: boolean;
  link_write_now: boolean;
  link_bank: bank_t;
  first: cell_t;
  queue_length: length_t;
  empty_after_grant: boolean;
  x: cell_t;
begin
  even := position % 2 = 0;
  k := position / 2;
  chase_read := false;
  pop := false;
  recycled_valid := false;
  overflow := false;
  push := false;
  link_write_now := false;

  -- Chase hop on the read slot of the current cell's bank. The word is taken as the memory holds it,
  -- since the RTL has no forwarding from a pending link write.
  if even & hops_left > 0 then
    chase_read := true;
    chase_bank := chase_cell % 2;
    if isundefined(link[chase_cell]) then
      undefine chase_next;
    else
      chase_next := link[chase_cell];
    end;
    chase_data := true;
    hops_left := hops_left - 1;
  end;

  -- Allocator decisions
  refill := !alloc_valid | arrive < QUEUES;
  take_recycled := refill & recycle_count > 0;
  take_fresh := refill & recycle_count = 0 & fresh_next < CELLS;
  take_popped := refill & recycle_count = 0 & fresh_next = CELLS & popped_valid;
  if even & recycle_count = 0 & fresh_next = CELLS & (!popped_valid | take_popped) & free_count > 0 then
    pop := true;
    if chase_read then
      if chase_bank = free_head % 2 then
        pop := false;
      end;
    end;
  end;

  -- Cell k of the output frame is read and recycled in phase 2k + 1
  if !even & k < out_count then
    x := slot[k];
    assert owner[x] = CHASED "frame reads a cell it does not own";
    assert written[x] "frame reads a cell whose data was never written";
    written[x] := false;
    owner[x] := RECYCLED;
    undefine link[x];
    undefine slot[k];
    recycled_valid := true;
    recycled_cell := x;
  end;

  -- Chase result, in the odd cycle after its read. The result in phase 1 is the last hop of the
  -- previous period's frame, and it becomes the queue's new head.
  if !even & chase_data then
    assert !isundefined(chase_next) "chase reads a link word that holds no successor";
    if position = 1 then
      assert oldest_is(chase_queue, chase_next) "last hop finds a head that is not the queue's oldest";
      if !forward then
        head_write_valid := true;
        head_write_queue := chase_queue;
        head_write_cell := chase_next;
      end;
    else
      assert oldest_is(chase_queue, chase_next) "chase finds a cell that is not the queue's next";
      order_pop(chase_queue);
      owner[chase_next] := CHASED;
      slot[k] := chase_next;
      chase_cell := chase_next;
    end;
    chase_data := false;
  end;

  -- Chase start in phase 1, from the table's head or from the last hop
  if position = 1 then
    if granted then
      if forward then
        first := chase_next;
      else
        first := granted_head;
      end;
      assert oldest_is(granted_queue, first) "grant starts from a cell that is not the queue's oldest";
      order_pop(granted_queue);
      owner[first] := CHASED;
      slot[0] := first;
      chase_cell := first;
      chase_queue := granted_queue;
      chase_left := granted_more;
      if granted_more then
        hops_left := FRAME_CELLS;
      elsif FIX_DROP_LAST_HOP then
        hops_left := granted_count - 1;
      else
        hops_left := granted_count;
      end;
    else
      chase_left := false;
    end;
    granted := false;
    undefine granted_queue;
    undefine granted_head;
    granted_count := 0;
    granted_more := false;
    forward := false;
  end;
  if !even then
    undefine chase_next;
    if hops_left = 0 then
      undefine chase_cell;
      if !chase_left then
        undefine chase_queue;
      end;
    end;
  end;

  -- Head write in phase 3
  if position = 3 & head_write_valid then
    table[head_write_queue].head := head_write_cell;
    table[head_write_queue].descriptor := head_write_cell;
    head_write_valid := false;
    undefine head_write_queue;
    undefine head_write_cell;
  end;

  -- Enqueue link write on a write slot
  if !even then
    if link_register.valid then
      link_write_now := true;
      link_bank := link_register.address % 2;
      link[link_register.address] := link_register.next;
    end;
    if LATE_LINK_WRITE then
      link_register := link_late;
      link_late := link_pending;
    else
      link_register := link_pending;
    end;
    clear_write(link_pending);
  end;

  -- Free-list push on a write slot, for a cell that met a full FIFO or waits in the return register.
  -- The enqueue link write keeps its bank, and the cell then waits in the return register.
  if !even then
    overflow := recycled_valid & recycle_count = RECYCLE_DEPTH;
    if return_valid then
      push_cell := return_cell;
    elsif overflow then
      push_cell := recycled_cell;
    end;
    if return_valid | overflow then
      push := true;
      if link_write_now then
        if link_bank = push_cell % 2 then
          push := false;
        end;
      end;
    end;
    if FIX_RETURN_REGISTER then
      assert !(return_valid & overflow & !push) "recycle FIFO written when full";
    else
      assert !(overflow & !push) "recycle FIFO written when full";
    end;
    assert !(push & pop_data) "free-list push and pop result in one cycle";

    if push then
      if free_count > 0 then
        link[push_cell] := free_head;
      else
        undefine link[push_cell];
      end;
      owner[push_cell] := FREE;
      free_head := push_cell;
      free_count := free_count + 1;
    elsif pop_data then
      if isundefined(pop_next) then
        undefine free_head;
      else
        free_head := pop_next;
      end;
    end;
    pop_data := false;
    undefine pop_next;

    if return_valid then
      return_next := overflow | !push;
    else
      return_next := overflow & !push;
    end;
    if overflow & (return_valid | !push) then
      return_cell := recycled_cell;
      owner[recycled_cell] := RETURNING;
    end;
    return_valid := return_next;
    if !return_valid then
      undefine return_cell;
    end;
  end;

  -- Grant in phase 0, on the table as it is at the start of the cycle
  if pick < QUEUES then
    queue_length := table[pick].length;
    granted := true;
    granted_queue := pick;
    if queue_length < FRAME_CELLS then
      granted_count := queue_length;
    else
      granted_count := FRAME_CELLS;
    end;
    granted_more := queue_length > FRAME_CELLS;
    forward := FIX_HEAD_FORWARD & chase_left & chase_queue = pick;
    if !forward then
      assert !isundefined(table[pick].head) "queue table holds no head for a nonempty queue";
      assert table[pick].descriptor = table[pick].head "head descriptor does not belong to the head cell";
      granted_head := table[pick].head;
    end;
    chase_count := granted_count;
  end;

  -- Enqueue in an even cycle, of the cell in the allocation register. Emptiness is judged on the
  -- length after this cycle's grant (rule (a)).
  if arrive < QUEUES then
    x := alloc_cell;
    if FIX_EMPTYING_ENQUEUE & pick = arrive then
      empty_after_grant := table[arrive].length <= FRAME_CELLS;
    else
      empty_after_grant := table[arrive].length = 0;
    end;
    if !empty_after_grant then
      assert !isundefined(table[arrive].tail) "enqueue links behind a queue that has no tail";
      link_pending.valid := true;
      link_pending.address := table[arrive].tail;
      link_pending.next := x;
    end;
  end;

  -- Table update of a granted queue
  if pick < QUEUES then
    table[pick].length := table[pick].length - granted_count;
    if table[pick].length = 0 then
      undefine table[pick].head;
      undefine table[pick].descriptor;
      undefine table[pick].tail;
    end;
  end;

  if arrive < QUEUES then
    if empty_after_grant then
      table[arrive].head := x;
      table[arrive].descriptor := x;
    end;
    table[arrive].tail := x;
    table[arrive].length := table[arrive].length + 1;
    assert owner[x] = ALLOCATED "enqueued cell is not held by the allocation register";
    assert !written[x] "cell data overwritten before it was read";
    owner[x] := QUEUED;
    written[x] := true;
    order_push(arrive, x);
  end;

  -- Allocation register refill: recycled cells first, then never-used cells, then the popped cell
  if refill then
    if take_recycled then
      alloc_valid := true;
      alloc_cell := recycle[0];
      recycle_pop();
    elsif take_fresh then
      alloc_valid := true;
      alloc_cell := fresh_next;
      fresh_next := fresh_next + 1;
    elsif take_popped then
      alloc_valid := true;
      alloc_cell := popped_cell;
      popped_valid := false;
      undefine popped_cell;
    else
      alloc_valid := false;
      undefine alloc_cell;
    end;
    if alloc_valid then
      owner[alloc_cell] := ALLOCATED;
    end;
  end;

  -- Free-list pop on a read slot, when the FIFO is empty and every cell has been used once
  if pop then
    x := free_head;
    assert owner[x] = FREE "free list pop returns a cell that is not free";
    if free_count > 1 then
      assert !isundefined(link[x]) "free list word holds no successor";
      pop_next := link[x];
    end;
    undefine link[x];
    free_count := free_count - 1;
    pop_data := true;
    popped_valid := true;
    popped_cell := x;
    owner[x] := POPPED;
  end;

  -- Recycled cell into the FIFO, unless it was full at the start of the cycle
  if recycled_valid & !overflow then
    recycle[recycle_count] := recycled_cell;
    recycle_count := recycle_count + 1;
  end;

  -- Frame end: the chase's cells pass to the output frame
  if position = 2*FRAME_CELLS - 1 then
    out_count := chase_count;
    chase_count := 0;
    position := 0;
  else
    position := position + 1;
  end;
end;

-- Rules

ruleset arrive: queue_choice_t do
  ruleset pick: queue_choice_t do
    rule "cycle"
      (arrive = QUEUES | (position % 2 = 0 & alloc_valid)) &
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
    undefine link[c];
    owner[c] := FRESH;
    written[c] := false;
  end;
  clear_write(link_pending);
  clear_write(link_late);
  clear_write(link_register);

  alloc_valid := false;
  undefine alloc_cell;
  fresh_next := 0;
  popped_valid := false;
  undefine popped_cell;
  undefine free_head;
  free_count := 0;
  pop_data := false;
  undefine pop_next;
  for i: recycle_index_t do
    undefine recycle[i];
  end;
  recycle_count := 0;
  return_valid := false;
  undefine return_cell;

  granted := false;
  undefine granted_queue;
  undefine granted_head;
  granted_count := 0;
  granted_more := false;
  forward := false;

  undefine chase_queue;
  chase_left := false;
  chase_count := 0;
  hops_left := 0;
  undefine chase_cell;
  chase_data := false;
  undefine chase_next;
  for s: slot_t do
    undefine slot[s];
  end;

  head_write_valid := false;
  undefine head_write_queue;
  undefine head_write_cell;

  out_count := 0;
end;

-- Properties

invariant "every cell is held in exactly one place"
  cells_held() = CELLS;

invariant "queues and free list match the cells' owners when the pipeline is idle"
  in_flight() | structures_match();

-- A read in cycle t leaves chase_data set, chase_cell on the word read, the enqueue of cycle t in
-- link_pending and the enqueue of cycle t - 2 in link_register, so every write still to come is seen.
invariant "the chase never reads a word with a pending link write"
  !chase_data
  | (!pending_write_to(link_pending, chase_cell) & !pending_write_to(link_late, chase_cell)
     & !pending_write_to(link_register, chase_cell));

liveness "the slice can always drain"
  forall c: cell_t do owner[c] = FRESH | owner[c] = FREE | owner[c] = POPPED | owner[c] = ALLOCATED
    | owner[c] = RECYCLED | owner[c] = RETURNING end;
