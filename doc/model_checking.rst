Model checking
==============

Two Murphi models check the parts of Vervain-ITM whose ordering rules are the hardest to
get right by simulation alone. The first follows one slice's buffer manager, queue table
and frame builder chase cycle by cycle. The second follows frames and credit between the
slices, the distributor and the planes, with core resets at any point. Both are in
model/murphi and run with the model checker rumur (Debian package ``rumur``) under
``make model``, which is not part of CI. The make fragment generates each verifier,
compiles it with ``-O2 -mcx16`` and runs it with 4 threads, in build/model.

Each model holds a switch for every hazard fix that it checks. ``make model`` runs the
models as specified, which must pass, and then runs them again with one fix switched off.
Each of those runs must fail with a named error, so every check is seen to fail once.
These runs use one thread, so the trace is the shortest one and is the same on every run.
A run's log (build/model/NAME.log) begins with the constants it was run with.


Buffer manager model
--------------------

The model is buffer_manager.m. One rule firing is one clock cycle, and all the slice's
tables are in it: the queue table (head, tail, length and head descriptor for each queue),
the link memory with one word per cell in bank c % 2, the free list chained through the
link words, the recycle FIFO, the allocator's spare cell register, and the frame builder's
chase. The head descriptor is abstracted to the head cell's number, so a descriptor that
does not travel with its pointer shows up as a mismatch. Cell data is reduced to a
written flag per cell.

In each cycle the environment chooses whether a header beat arrives and for which queue,
and at frame start which nonempty queue is granted, or none. So every select order and
every arrival pattern at one cell per two cycles is covered. A frame is scaled down to
``FRAME_CELLS`` cells in 2 x ``FRAME_CELLS`` cycles, which keeps the real timing of one hop
per two cycles.

Timing as modelled
~~~~~~~~~~~~~~~~~~

==================================  ==========================================================
Event                               Cycle
==================================  ==========================================================
grant                               frame cycle 0, from the queue table or the last-hop register
chase hop k (reads cell k's word)   frame cycle 2k (even, read slot), data in cycle 2k + 1
cell k data read and recycle        frame cycle 2k + 1 (odd, cell buffer read phase)
last hop (only if cells are left)   frame cycle 2n - 2, result registered in cycle 2n - 1
head write from the last hop        frame cycle 0 of the next frame
header beat                         any cycle with a spare cell, at most one per two cycles
enqueue                             the cycle after the header beat, of either parity
cell data write                     the enqueue cycle if even, otherwise the next cycle
enqueue link write                  the first odd cycle after the enqueue
free-list pop                       issued in an even cycle, next pointer taken one cycle later
free-list push                      an odd cycle (write slot)
==================================  ==========================================================

Checks
~~~~~~

========================================  ====================================================
Property                                  How it is checked
========================================  ====================================================
every cell is held in exactly one place   invariant: free list, recycle FIFO, spare register,
                                          header register, queue lengths and cells still in
                                          the chase add up to the number of cells
queues and free list are well formed      invariant whenever no operation is in flight: each
                                          queue's chain from its head matches the order its
                                          cells were enqueued, its tail and descriptor match,
                                          and the free list holds exactly the free cells
data is not overwritten before it is      assertion at every cell data write that the cell's
read                                      last data has been read, and at every read that it
                                          has been written
per-queue order                           assertion at the grant, at every hop and at the last
                                          hop that the cell found is the queue's oldest
no stale pointer is followed              a word with no successor, and every idle field, is
                                          left undefined, and reading one is an error
no overflow                               assertion on the recycle FIFO
no deadlock                               liveness: from every state a state is reachable in
                                          which every cell is free, recycled or spare
========================================  ====================================================

Decisions the specification should state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification leaves several cycle-level choices open, and the model had to take them. The
RTL must take the same ones, or the model no longer covers it.

1. The chase fills the frame exactly. Hop k reads in cycle 2k, hop 0 in the grant cycle,
   so the last hop's result is registered in the frame's last cycle and its head write
   lands in cycle 0 of the next frame. That is the cycle in which the next grant reads
   the table, so a grant of the same queue takes the head and head descriptor from the
   last-hop register, and the pending write is cancelled (second-review rule (b)).
2. An enqueue link write lands in the first odd cycle after its enqueue. The only chase
   read that can meet a pending write is hop 0 of a grant in the even cycle right after an
   enqueue in an odd cycle, to a queue that held one cell. The chase compares its read
   address with the pending write's address and takes the write data on a match
   (rule (c)). A later link write would need the same forwarding for more hops.
3. An enqueue in the cycle of a grant of the same queue judges emptiness on the length
   after the grant (rule (a)).
4. Head and head descriptor are always written together and forwarded together.
5. A cell goes to the recycle FIFO in the cycle in which its data is read, never earlier.
6. The spare cell register is refilled from the front of the recycle FIFO whenever it is
   empty. A free-list pop is issued only when both the FIFO and the spare register are
   empty, in an even cycle whose chase read is on the other bank (the chase has priority).
7. A push to the free list happens in an odd cycle when the FIFO was full at the start of
   the cycle. The enqueue link write has priority on its bank, so the push waits when
   both need the same bank. When a refill takes the front entry in the same cycle, the
   push takes the entry behind it, so the FIFO needs a second read port (entry 1). Without
   this the FIFO overflows (counterexample 5 below). The specification says only that the
   allocator pushes when the FIFO is full.

With the recycle FIFO at least two entries deep, a pop (FIFO empty) and a push (FIFO full)
are never in flight together, so the free-list head has one writer at a time.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The select policy, the backlog and ``frame_go`` are replaced by a free choice of any
nonempty queue at each frame start, and the 12-cycle select pipeline by a grant that
reads the table in its own cycle. Ingress is reduced to a header beat that takes the
spare cell, so orphan beats, ``in_ready`` timing and beat 1 are not modelled. Cell data,
the cell buffer's groups and rows, the descriptor bits, the full flag, the registers and
reset are not modelled. The sizes are scaled down: 2 or 3 queues, 5 or 6 cells, frames of
2 or 3 cells and a recycle FIFO of 2 entries instead of 128 queues, 512 cells, 8-cell
frames and 8 entries. The size with 3 queues, 6 cells and 2-cell frames also passes
(8,861,793 states in 197 s) but is not part of ``make model``, because it runs too close
to the five-minute limit.


Frame and credit model
----------------------

The model is frame_credit.m. It is a message model with no clock: every step is one
event, and events interleave freely. The slices start frames, the distributor decides
``frame_go`` from the cells already promised, a granted frame writes one cell into each
plane FIFO in plane order, and an idle frame only releases its promise. Each link sender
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
per-plane order                           assertion that each slice's cells reach a plane in
                                          frame-number order, restarting after a reset
no deadlock                               liveness: from every state a state is reachable in
                                          which every link runs with its full credit and
                                          nothing is in flight
========================================  ====================================================

Decisions the specification should state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. A frame's promise counts from ``frame_go`` until that frame's slot for the plane has
   passed, whether the slice granted or idled, since the distributor learns only from
   ``cell_valid`` whether the frame was granted.
2. The returned field of the word that loads the counter is ignored. The plane's answer
   is its free space less the credits it owes, and the owed credits follow in later words.
3. After a core reset the link must not send its first credit request until every answer
   to an earlier request has had time to arrive, and it must ignore any absolute word that
   arrives before its own request. This needs a bound on the plane's answer time: the
   plane answers a request within 1,024 cycles, the repeat interval, or never. A simple
   way to meet it is to send the first request 1,024 cycles after the reset. This differs
   from the rule in Vervain-ITM interface, section "Credit rule" (first request within
   8 cycles, first absolute word loads), which fails when a second core reset falls within one request round trip
   of the first (counterexample 7 below).
4. The same bound makes the repeated request safe. Without it, the answer to a repeated
   request can arrive after a later reset and load a stale count (counterexample 8).
5. With rules 3 and 4 only one answer can arrive in a waiting period, so the rule that a
   running link ignores absolute words is never needed in the model. A variant that loads
   every absolute word passes (6,664 states). The rule stays as a guard against a plane
   that breaks the answer-time bound.
6. A cell cut short by a reset is discarded, is never counted by the plane's answer, and
   gets no return.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

There is no clock, so latencies, the crossbar slots, the 16-cycle frame and the
1,024-cycle repeat are replaced by free interleaving, and the answer-time bound by the
rule that a request is sent only when no earlier request or answer is still on its way.
A cell is one message rather than four beats. Pads and real cells are not told apart,
since both take a credit. Backlog bits, plane enable and the registers are not modelled.
The sizes are 2 frames outstanding per slice, FIFOs of 2 cells, a plane buffer of 2 cells,
a 2-bit credit counter (0 to 3), 3 messages on a link and 2 status words on their way.
An earlier version of this model with two slices and two planes did not finish, and
its run was stopped after 15 minutes at 145 million states. It is split into one slice on two planes, which covers ``frame_go``
over several FIFOs, and two slices on one plane, which covers promises from two slices
into one FIFO. Two slices' frames interleaving across two planes are therefore not
covered together.


Results
-------

The runs below are the ones ``make model`` makes, with the verifiers built by rumur
2025.02.02 and GCC 12.4 on this project's build machine (15 cores, 4 threads per run).
Times are the verifier's own checking time. The whole of ``make model``, with generation
and compilation, took 3 min 24 s.

=====================================  ==========================  ===========  ==========  ======  =====================
Run                                    Size                        States       Rules       Time    Result
=====================================  ==========================  ===========  ==========  ======  =====================
buffer_manager                         2 queues, 6 cells, 3-cell   2,403,538    5,293,056   36 s    pass
                                       frames
buffer_manager_three_queues            3 queues, 5 cells, 2-cell   640,401      1,848,576   12 s    pass
                                       frames
frame_credit                           1 slice, 2 planes           5,313,481    38,981,192  105 s   pass
frame_credit_two_slices                2 slices, 1 plane           149,788      833,556     1 s     pass
=====================================  ==========================  ===========  ==========  ======  =====================

Runs with one fix switched off, each failing as expected:

=====================================  ===============================================  ========
Run                                    Error                                            States
=====================================  ===============================================  ========
buffer_manager_no_dropped_hop          chase reads a link word that holds no successor  23
buffer_manager_no_emptying_enqueue     queues and free list do not match the owners     309
buffer_manager_no_head_forward         grant starts from a cell that is not the oldest  17,016
buffer_manager_no_s2_s3                queues and free list do not match the owners     309
buffer_manager_no_chase_forward        chase reads a link word that holds no successor  196
buffer_manager_no_push_behind_refill   recycle FIFO overflow                            28,484
frame_credit_reset_value               plane buffer overflow                            722
frame_credit_immediate_request         credit doubled after the load                    1,194
frame_credit_slow_answer               credit doubled after the load                    1,430
=====================================  ===============================================  ========

Before the checks were relied on, two deliberate faults were tried by hand and were
caught: a free-list push that does not write its link word (caught by the structure
invariant) and a grant that never picks queue 1 (caught by the liveness check).


Counterexamples
---------------

Each trace is the shortest one, and each is written here at full size (8-cell frames)
where the scaled model allows. A testbench case that replays it is named beside it.

1. **Last hop of an emptying grant (R1).** A queue holds one cell and is granted. Without
   the R1 fix the chase follows the hop after the frame's last cell, reads that cell's
   link word, which holds no successor, and makes it the queue's new head. Bench: ``one_per_frame`` (one
   cell per queue per frame).
2. **Enqueue in the cycle of an emptying grant (S2).** A queue holds one cell. The next
   cell for the same queue is enqueued in the grant cycle that empties the queue. Without
   rule (a) the enqueue sees a nonempty queue, links the new cell behind the cell now in
   flight and writes no head, so the queue has length 1 and a head that was already sent.
   The same trace is the first failure when rules (a) and (b) are both removed. Bench:
   ``one_per_frame``, eight cells and then one more after a growing gap. The gap must step
   by one cycle, not two, because the enqueue cycle's parity decides whether it can meet
   the grant.
3. **Back-to-back grants of one queue (S3).** A queue holds at least 9 cells (4 in the
   model with 3-cell frames) and is granted in two frames in a row. The first frame's last
   hop writes the new head in cycle 0 of the second frame, the cycle in which the second
   grant reads the table, so without rule (b) the second frame starts from the first
   frame's first cell. Bench: ``one_per_frame``, single-queue trains of 9 to 17 cells.
4. **Link write met by the chase (rule (c)).** A queue holds one cell, and a second cell
   for it is enqueued in the odd cycle just before the frame start at which the queue is
   granted. Its link write lands one cycle after hop 0 reads the same word, so without
   forwarding the chase reads a word with no successor. Bench: ``one_per_frame`` should
   add two-cell trains to one queue started at every cycle of the frame (one cycle steps).
5. **Recycle FIFO full when ingress resumes.** A 3-cell frame fills the 2-entry recycle
   FIFO while ingress takes only one cell. In the frame's last odd cycle a spare refill
   takes the FIFO's front, so no push happens, and the frame's last cell fills the FIFO
   again. In the first odd cycle of the next frame the push meets an enqueue link write in
   its own bank while the new frame's first cell arrives, so the FIFO overflows. Cell addresses cannot be steered from the
   ports, so this needs an RTL assertion that the recycle FIFO is never written when full,
   run in ``workload`` and ``light`` with ingress pauses of one to two frames.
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
