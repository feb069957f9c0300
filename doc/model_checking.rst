Model checking
==============

Two Murphi models check the parts of Vervain-ITM whose ordering rules are the hardest to
get right by simulation alone. The first follows one slice's buffer manager, queue table
and frame builder chase cycle by cycle. The second follows frames and credit between the
slices, the distributor and the planes, with core resets at any point. Both are in
model/murphi and run with the model checker rumur (Debian package ``rumur``) under
``make model``, which is not part of CI. The make fragment generates each verifier,
compiles it with ``-O2 -mcx16`` and runs it with 4 threads, in build/model.

Each model holds a switch for every hazard fix that it checks, and the buffer manager
model one more that delays its link write by one slot. ``make model`` runs the models as
the design has them, which must pass, and then runs them again with one switch changed.
Each of those runs must fail with a named error, so every check is seen to fail once.
These runs use one thread, so the trace is the shortest one and is the same on every run.
A run's log (build/model/NAME.log) begins with the constants it was run with.


Buffer manager model
--------------------

The model is buffer_manager.m. One rule firing is one clock cycle, and it follows the slice
RTL cycle by cycle. It holds the queue table (head, tail, length and head descriptor for
each queue), the link memory with one word per cell in bank c % 2, the enqueue link-write
pipeline, the frame builder's chase and its slot registers, the output frame that reads
and recycles the cells one period later, and the whole allocator: the allocation
register, the counter of never-used cells, the free list chained through the link words,
the popped-cell register, the recycle FIFO and the return register. The head descriptor
is abstracted to the head cell's number, so a descriptor that does not travel with its
pointer shows up as a mismatch. Cell data is reduced to a written flag per cell.

In each cycle the environment chooses whether a cell is enqueued and for which queue (in
an even cycle, when the allocation register holds a cell), and at frame start which
nonempty queue is granted, or none. So every select order and every arrival pattern at
one cell per two cycles is covered. A frame is scaled down to ``FRAME_CELLS`` cells in
2 x ``FRAME_CELLS`` cycles, which keeps the real timing of one hop per two cycles.

Timing
~~~~~~

The table gives the cycles at full size, as phases of the 16-cycle frame period (phase 0
is the cycle in which the frame builder sees ``frame_start``). The model uses the same phases with 2 x ``FRAME_CELLS``
cycles to the period.

======================================  ====================================================
Event                                   Cycle
======================================  ====================================================
grant                                   phase 0, which reads the table and reduces the length
chase start                             phase 1, from the table's head or the last hop's result
chase hop h                             read in phase 2h + 2, result in phase 2h + 3
last hop of a grant that leaves cells   read in phase 0 of the next period, result in phase 1
head write from the last hop            phase 3 of the next period
cell k read and recycled                phase 2k + 1 of the period after its chase
enqueue and cell data write             an even cycle t
enqueue link write                      cycle t + 3
allocation register refill              any cycle in which it is empty or taken
free-list pop                           an even cycle, with the next pointer one cycle later
free-list push                          the odd cycle in which the cell is recycled, or the
                                        next odd cycle from the return register
======================================  ====================================================

Checks
~~~~~~

========================================  ====================================================
Property                                  How it is checked
========================================  ====================================================
every cell is held in exactly one place   invariant: never-used cells, free list, recycle FIFO,
                                          return, allocation and popped registers, queue
                                          lengths and the cells of the chase and output frames
                                          add up to the number of cells
queues and free list are well formed      invariant whenever no operation is in flight: each
                                          queue's chain from its head matches the order its
                                          cells were enqueued, its tail and descriptor match,
                                          and the free list holds exactly the free cells
the chase never reads a word with a       invariant: after every chase read, neither the
pending link write                        enqueue of that cycle nor the one two cycles earlier
                                          has its link write pending to the word just read
data is not overwritten before it is      assertion at every cell data write that the cell's
read                                      last data has been read, and at every read that it
                                          has been written
per-queue order                           assertion at the chase start, at every hop and at the
                                          last hop that the cell found is the queue's oldest
no stale pointer is followed              a word with no successor, and every idle field, is
                                          left undefined, and reading one is an error
no recycled cell is lost                  assertion that a cell meeting a full FIFO is pushed
                                          or finds the return register free or being pushed,
                                          and that a push never meets a pop's next pointer
no deadlock                               liveness: from every state a state is reachable in
                                          which no cell is queued or in a frame
========================================  ====================================================

The FIFO count and the free-list length have range types, so a read of an empty FIFO or
a pop of an empty free list is a range error in the model. The link-write invariant is
the model's form of the RTL assertion ``chase_clear_of_links``, which compares the same
pairs of reads and writes. The RTL also asserts the allocator's limits:
``recycle_write_room`` (the loss check above), ``recycle_read_filled`` and
``free_list_pop_filled``.

Decisions
~~~~~~~~~

The specification leaves several cycle-level choices open. The RTL takes the ones below,
and the model follows it, so a change to any of them must be made in both.

1. The chase starts in phase 1 and hop h reads in phase 2h + 2. When the grant leaves
   cells behind, the chase makes 8 hops and the last one reads in phase 0 of the next
   period, after the next grant has read the table. A grant of the same queue then takes
   the head and head descriptor from the last hop's result, and that hop's head write
   is dropped (second-review rule (b)). Otherwise the head write lands in phase 3, an odd
   cycle, because enqueues use the table's head lines in even cycles.
2. Enqueues come only in even cycles, and the link write of an enqueue in cycle t lands in
   cycle t + 3. A grant counts only cells enqueued before its own cycle, and its first hop
   reads two cycles after the grant, so a chase read that needs the word comes in cycle
   t + 4 or later. The chase therefore has no forwarding path from a
   pending link write. Rule (c) asks for one, but with this timing no read can meet a
   pending write, which the model proves with the invariant above.
3. An enqueue in the cycle of a grant of the same queue judges emptiness on the length
   after the grant (rule (a)).
4. Head and head descriptor are always written together and forwarded together.
5. A cell is read and recycled in phase 2k + 1 of the period after its chase, never
   earlier.
6. The allocation register is refilled in every cycle in which it is empty or taken, from
   the front of the recycle FIFO, else from the counter of never-used cells, else from the
   popped-cell register. A free-list pop is issued in an even cycle only when the FIFO is
   empty, every cell has been used once, the popped register is empty or is being taken,
   and the chase does not read the free-list head's bank in that cycle.
7. A recycled cell that finds the FIFO full at the start of its cycle is pushed to the
   free list in that cycle, unless the enqueue link write uses its bank. It then waits in
   the return register and is pushed in the next odd cycle. One register is enough: a full
   FIFO in cycle r means that no cell was taken in cycle r - 1, so no enqueue came in
   r - 1 and no link write comes in r + 2. The same reasoning keeps the return register
   empty whenever the FIFO is, so a push never meets a pop's next pointer. It depends on
   the link write of decision 2 and fails if that write comes later.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The select policy, the backlog and ``frame_go`` are replaced by a free choice of any
nonempty queue at each frame start, and the 12-cycle select pipeline by a grant that
reads the table in its own cycle. Ingress is reduced to an enqueue in an even cycle of
the cell in the allocation register, so the ready count, ``in_ready`` and orphan beats
are not modelled (the slice unit test fails if a cell is ever written without an
allocated cell). Cell data, the cell buffer's groups and rows, the descriptor bits, the
full flag, the registers and reset are not modelled. The sizes are scaled down: 2 or
3 queues, 5 or 6 cells, frames of 2 or 3 cells and a recycle FIFO of 2 entries instead of
128 queues, 512 cells, 8-cell frames and 8 entries. A size with 7 cells and a 3-entry FIFO
explored about 67 million states in 214 s without an error, but its liveness check had
not finished when the run was stopped at 400 s, so it is not part of ``make model``.


Frame and credit model
----------------------

The model is frame_credit.m. It is a message model with no clock: every step is one
event, and events interleave freely. Frame starts come to the slices in turn, the
distributor decides ``frame_go`` from the cells already promised and the slice owed a
frame, a granted frame writes one cell into each plane FIFO in plane order, and an idle
frame only releases its promise. Each link sender
keeps the credit counter and sends cells and credit requests onto an in-order link to its
plane. Each plane stores cells in a small buffer, drains them, and sends status words
back in order, with returns and answers. A core reset can fall between any two events.
It clears the slices, the FIFOs, the promises and the link senders, can cut the cell
being sent (the plane then discards it), and drops status words that arrive while it is
held. The planes and everything already on the wires carry on.

The credit rule is modelled as follows. After a reset a link is waiting. It sends a
request, loads the counter from the first absolute word that arrives after that request,
and is then running. While running it adds returns and ignores absolute words. A plane
answers a request with its free space less the credits it still owes, puts no return in
the answer, and sends the owed credits in later words. A plane may also drop a request,
and a waiting link then repeats it.

Checks
~~~~~~

========================================  ====================================================
Property                                  How it is checked
========================================  ====================================================
no plane FIFO overflow                    assertion at every FIFO write, and the invariant
                                          that FIFO level plus promised cells never exceeds
                                          the depth
no plane buffer overflow                  assertion at every cell the plane stores
no credit lost or doubled                 invariant once the counter is loaded: credit +
                                          cells on the link + cells in the plane buffer +
                                          credits owed by the plane + credits in status words
                                          on their way = plane buffer size
no excess return                          invariant that the saturation flag never sets
refused slice served in turn              assertion at every ``frame_go``: a slice refused
                                          since its own last ``frame_go`` sees at most
                                          SLICES − 1 grants of other slices
per-plane order                           assertion that each slice's cells reach a plane in
                                          frame-number order, restarting after a reset
no deadlock                               liveness: from every state a state is reachable in
                                          which every link runs with its full credit and
                                          nothing is in flight
========================================  ====================================================

Decisions
~~~~~~~~~

1. A frame's promise counts from ``frame_go`` until that frame's slot for the plane has
   passed, whether the slice granted or idled, since the distributor learns only from
   ``cell_valid`` whether the frame was granted.
2. The returned field of the word that loads the counter is ignored. The plane's answer
   is its free space less the credits it owes, and the owed credits follow in later words.
3. After a core reset a link sends nothing and ignores the credit fields of every status
   word for 1,024 cycles, and then sends its first credit request. Only an absolute word
   that arrives after that request loads the counter. This relies on a bound on the
   plane's answer time: a plane answers a request within 1,024 cycles, the repeat
   interval, or never. Every answer to a request from before the reset has then arrived
   before the link asks. The design has adopted this rule and the bound (Vervain-ITM
   interface, section "Credit rule"). The rule that it replaces, with the first request
   within 8 cycles of the reset and the first absolute word loading the counter, fails
   when a second core reset falls within one request round trip of the first
   (counterexample 7 below).
4. The same bound makes the repeated request safe. Without it, the answer to a repeated
   request can arrive after a later reset and load a stale count (counterexample 8).
5. With rules 3 and 4 only one answer can arrive in a waiting period, so the rule that a
   running link ignores absolute words is never needed in the model. A variant that loads
   every absolute word passes (6,664 states). The rule stays as a guard against a plane
   that breaks the answer-time bound.
6. A cell cut short by a reset is discarded, is never counted by the plane's answer, and
   gets no return.
7. The first slice refused for room is owed a frame, and no other slice gets ``frame_go``
   until it has had one. With ``OWED_FRAME`` off, ``frame_go`` goes to any slice that finds
   room, and the run with two slices fails: slice 0 is refused while slice 1 is granted
   twice. That is the shape of the starvation in which a limiting plane's room always
   falls to the same slices.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

There is no clock, so latencies, the crossbar slots, the 16-cycle frame and the
1,024-cycle repeat are replaced by free interleaving, with only the order of the slices'
frame starts kept, and the answer-time bound by the
rule that a request is sent only when no earlier request or answer is still on its way.
A cell is one message rather than four beats. Pads and real cells are not told apart,
since both take a credit. Backlog bits, plane enable and the registers are not modelled.
The sizes are 2 frames outstanding per slice, FIFOs of 2 cells, a plane buffer of 2 cells,
a 2-bit credit counter (0 to 3), 3 messages on a link and 2 status words on their way.
An earlier version of this model with two slices and two planes did not finish, and
its run was stopped after 15 minutes at 145 million states. It is split into one slice on two planes, which covers ``frame_go``
over several FIFOs, and two slices on one plane, which covers promises from two slices
into one FIFO. Two slices' frames interleaving across two planes are therefore not
covered together. A run with three slices on one plane, outside ``make model``, explored
all of its 90.5 million states in 436 s with no assertion or invariant failing, so the
wait of a refused slice stays within two grants of others there too. Its liveness check
was stopped undecided after 900 s.


Results
-------

The runs below are the ones ``make model`` makes, with the verifiers built by rumur
2025.02.02 and GCC 12.4 on this project's build machine (15 cores, 4 threads per run),
at commit f5e79ae with the layout flow running beside them. Times are the verifier's own
checking time. The whole of ``make model``, with generation and compilation, took
5 min 39 s.

=====================================  ==========================  ===========  ==========  ======  =====================
Run                                    Size                        States       Rules       Time    Result
=====================================  ==========================  ===========  ==========  ======  =====================
buffer_manager                         2 queues, 6 cells, 3-cell   4,659,283    7,638,017   40 s    pass
                                       frames, 2-entry FIFO
buffer_manager_three_queues            3 queues, 5 cells, 2-cell   571,591      1,050,199   7 s     pass
                                       frames, 2-entry FIFO
frame_credit                           1 slice, 2 planes           10,554,289   92,095,897  209 s   pass
frame_credit_two_slices                2 slices, 1 plane           1,830,421    12,291,224  23 s    pass
=====================================  ==========================  ===========  ==========  ======  =====================

Runs with one fix switched off, or with the link write one slot late, each failing as
expected:

=====================================  ========================================================  ========
Run                                    Error                                                     States
=====================================  ========================================================  ========
buffer_manager_no_dropped_hop          chase reads a link word that holds no successor           210
buffer_manager_no_emptying_enqueue     queue table holds no head for a nonempty queue            759
buffer_manager_no_head_forward         grant starts from a cell that is not the queue's oldest   28,853
buffer_manager_no_s2_s3                queue table holds no head for a nonempty queue            759
buffer_manager_no_return_register      recycle FIFO written when full                            56,932
buffer_manager_late_link_write         the chase never reads a word with a pending link write    96
frame_credit_reset_value               plane buffer overflow                                     1,127
frame_credit_immediate_request         credit doubled after the load                             1,858
frame_credit_slow_answer               credit doubled after the load                             2,287
frame_credit_first_come                a refused slice waits while another slice is granted      717
                                       twice
=====================================  ========================================================  ========

Two deliberate faults were also tried by hand on the buffer manager model and were caught:
a free-list push that does not write its link word (caught by the structure invariant)
and a grant that never picks queue 1 (caught by the liveness check). Invariants added by
hand showed that the model reaches a cell waiting in the return register, a free-list pop,
two cells on the free list, a popped cell waiting behind a full allocation register, a
forwarded last hop and a head write. A return register holding a cell while the FIFO is
empty was not reached.


Counterexamples
---------------

Each trace is the shortest one, and each is written here at full size (8-cell frames)
where the scaled model allows. The testbench case that replays it is named beside it.
The slice unit test is ``make slice-unit``, and bench runs are named by their test name.

1. **Last hop of an emptying grant (R1).** A queue holds one cell and is granted. Without
   the R1 fix the chase makes a hop after the frame's last cell, reads that cell's link
   word, which holds no successor, and would make it the queue's new head. Slice unit
   test: a queue of exactly 8 cells with a cell right after the grant, and one cell per
   queue per frame. Bench: ``one_per_frame``.
2. **Enqueue in the cycle of an emptying grant (S2).** A queue holds at most 8 cells (2 in
   the model) and is granted, and the next cell for it is enqueued in the grant cycle.
   Without rule (a) the enqueue sees a nonempty queue, writes a link behind the last cell
   in flight and writes no head, so the queue has length 1 and no head, and its next
   grant has nothing to start from. The same trace is the first failure when rules (a)
   and (b) are both removed. Slice unit test: 5 to 8 cells followed by one whose data beat
   arrives just before frame start (it fails unless the case is reached). Bench:
   ``one_per_frame``, eight cells and then one more after a gap that grows by one cycle,
   because the enqueue cycle's parity decides whether it can meet the grant.
3. **Back-to-back grants of one queue (S3).** A queue holds at least 9 cells (5 in the
   model's trace) and is granted in two frames in a row. The first frame's last hop reads in
   phase 0 of the second frame, after the second grant has read the table, so without
   rule (b) the second frame starts from the first frame's first cell. Slice unit test:
   single-queue trains of 9 and 17 cells (it fails unless the hop is forwarded at least 3
   times). Bench: ``one_per_frame``.
4. **Link write one slot late.** A queue receives two cells, the second enqueued two
   cycles before the frame start at which the queue is granted. Hop 0 reads the first
   cell's word four cycles after the second enqueue. With the link write in cycle t + 3
   it has landed one cycle before, but a write one slot later (t + 5) is still pending, so
   the invariant fails, and the chase would read a word with no successor. Slice unit
   test: a second cell enqueued three and four cycles ahead of the frame start, which
   gives a chase read in the cycle after its link write (it fails unless one is seen),
   under the RTL assertion ``chase_clear_of_links``. A copy of the RTL with the link
   write one slot late fires that assertion in the four-state simulator. Bench:
   ``one_per_frame``, two-cell trains to one queue started at every cycle of the frame.
5. **Recycled cell meets a full FIFO and a link write (no return register).** The recycle
   FIFO is full when a frame's cell is recycled in the odd cycle in which an enqueue link
   write uses the cell's bank, so the push cannot take place. Without the return register
   the cell is lost. With it the cell is pushed two cycles later (decision 7). Slice unit
   test: ingress pauses of one and two frames while frames drain, then cells at line rate
   with short gaps, under the RTL assertion ``recycle_write_room``. The test counts the
   recycled cells that meet a full FIFO and those that meet it while the return register
   holds a cell, and fails unless both occur. In the last run, Verilator counted 1,490
   and 32 and the four-state simulator 1,489 and 22. Before the pause case was added
   the second count was 1. A copy of the RTL whose return register is not freed by its
   push fires the assertion in both simulators, and so does the copy with the link write
   one slot late, which confirms that decision 7 depends on decision 2. The three
   allocator assertions each fired in both simulators on a copy with the guard removed
   or broken, and none fires in the unit test as written. Bench: ``light``, trains at line
   rate with pauses of one to two frames between them, where the same assertions are
   compiled in.
6. **Counter restarts at its reset value (R4, S1).** A plane's buffer is full and the plane
   is not draining. The core is reset, the link restarts with credit equal to the buffer
   size, sends a cell, and the plane's buffer overflows. Bench: ``core_reset`` against the
   plane model with its own buffer, which stops draining before the reset.
7. **Two core resets within a request round trip.** After power-on the link's request is
   answered, and the answer is still on its way when the core is reset. The link sends a
   new request at once, and the old answer then arrives and loads the counter, which is
   exact. The link sends a cell, which travels behind the new request, so the plane's
   answer to that request does not count it. The core is reset again before that answer
   arrives, and the answer then loads the counter. The cell's buffer slot is now counted
   both as credit and as occupied. Bench: ``core_reset`` with a second reset 10 to 40
   cycles after the first ends, the plane model answering requests with a delay of at
   least that long and cells flowing between the resets.
8. **Answer slower than the repeat interval.** The plane answers late, so the link repeats
   its request. The first answer loads the counter and the link sends a cell, which
   travels behind the repeated request. The plane answers the repeat without counting the
   cell. The core is reset, and the late answer then loads the counter with the cell's slot
   counted twice. Bench: ``credit`` with a plane model that holds its answer for more than
   1,024 cycles and then answers both requests, with a core reset after the first load.
