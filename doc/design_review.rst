Vervain-ITM design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it and who
were given only the requirements and the plan. Each reviewer looked for one kind of fault
across the whole design (ordinary operation, limits and mode changes, budgets), worked
concrete cases through the plan step by step, recomputed its budgets, and reported only
faults that a case could show. A second pass over the revised plan, with the same rules,
found five more cases (S1 to S5). Every finding changed the plan except where the table
says otherwise, and no requirement was eased.

The last column names the test or run that covers each finding. A test is marked planned
until it is in the repository, and the column is brought up to date as tests and runs
land.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Queue 9 holds exactly 8 cells and a frame takes all of them. A cell arrives during the
       frame, and the next frame grants queue 9 again, but starts from the last hop of the
       previous frame, which reads the old free-list successor of the last cell. The frame
       sends a free cell or another queue's cell, and the new cell is never sent.
     - serious
     - The last hop gives the new head only when the grant left cells behind. A grant that
       empties its queue drops the hop, the next enqueue writes head, tail and descriptor
       in the table with no link write, and a link write to the word being chased in the
       same slot is forwarded to the chase.
     - Murphi buffer-manager pipeline model (planned). Bench ``one_per_frame`` (planned).
   * - R2
     - With 15-cell trains, each to a new port, every train gives one full frame and one frame of
       7 cells and a pad, so the buffer grows by one cell per train until it is full, and
       the slice then falls to about 0.47 cells per cycle.
     - serious
     - Full load is defined as line-rate input in trains of 1 to 24 cells to at most 32 ports per
       slice. Above 7 x 32 = 224 cells a full queue exists at every grant, at any depth.
       Traffic over 128 ports is measured in its own run, and its figure is recorded with
       the 896-cell remainder as the cause.
     - Reference model tests of the 224-cell bound, line rate over 32 ports and the 128-port
       shortfall (``make model-test``). Bench ``workload`` and ``spread128`` (planned).
   * - R3
     - At 1,024 cells a link word needs 10 + 24 bits beside a 10-bit pointer and does not fit 34
       bits, and a 10-bit length wraps and hides a full queue. At 256 cells one link bank
       has no slot left for the free list.
     - serious
     - ``CELL_DEPTH`` is 512, every width is derived from it, and any other depth is reviewed
       again.
     - First synthesis count (planned). Bench ``fill512`` (planned).
   * - R4
     - Plane 5 has 20 cells outstanding when the core alone is reset. The counter restarts at a
       fixed value, the 20 credits come back as well, and the link can overrun the plane
       by 20 cells.
     - serious
     - After a core reset a link sends nothing until a status word with the plane's absolute
       credit has loaded the counter. The counter saturates and flags an error on excess
       returns. S1 settles when the absolute word is sent.
     - Reference model test of the reload across core resets (``make model-test``). Bench
       ``core_reset`` against a plane model with its own buffer state (planned). Murphi
       protocol model (planned).
   * - R5
     - A slice read is accepted and the core reset falls one cycle later, so the acknowledgement
       is lost and the read never completes. After an AXI reset a stale acknowledgement
       can complete a new read with old data, and a write just after a reset can reach a
       partition still in reset.
     - serious
     - A core reset completes every open transfer with SLVERR and clears the hub's core side and
       stations. The AXI readies stay low until the reset has left the end of the station
       chain. Acknowledgements are tagged, and a stale one is dropped.
     - Top register-path unit test (``make top-unit``). Bench ``core_reset`` and ``axi_reset``
       (planned).
   * - R6
     - With the AXI slave and hub east of the distributor, about 400 register, reset and clock
       nets must reach the channel through the 6 um north and south strips, which hold 384
       horizontal tracks each, because M7 is vertical.
     - serious
     - The top's own logic moves to a 20 um north strip above the channel, and the register bus
       and reset stations run down the channel. The east region keeps only the plane-side
       buffers.
     - Top's first placement and global route, and the bus table (planned).
   * - R7
     - The link registers need a strip of at least 14 um east of the FIFO macros, which shrinks
       the crossbar region, and the mid-height demand is 1,292 bits rather than 1,024.
     - serious
     - The distributor is widened to about 88 um, the bus table counts the backlog bits, and the
       track budget is judged from the first global-route congestion map.
     - Distributor's first placed and globally routed run (planned).
   * - R8
     - If every allocation pops the free list, a full-load frame needs 16 link reads and fills
       every read slot of both banks, so a pop that meets the chase loses a cell slot for
       good.
     - minor
     - The allocator takes recycled cells first, pops the free list only when the recycle FIFO is
       empty, and pushes only when it is full.
     - Bench ``workload`` (planned). Murphi buffer-manager pipeline model (planned).
   * - R9
     - With a port register in front of the status decode, the backlog path takes 4 edges,
       exactly its bound.
     - minor
     - The status ports are a written exception to the port rule and decode straight into the
       bitmap registers with 0.465 ns inside, so the path takes 3 edges.
     - Latency simulation (planned).
   * - R10
     - If beats are paired by position, one orphan beat misaligns every later cell on that line.
     - minor
     - An orphan beat is dropped and counted, and the stream realigns at the next header beat.
     - Bench ``orphan`` (planned).
   * - R11
     - A core reset in the middle of a cell cuts a link cell after 2 of its 4 beats, and a
       corrupt status word can wrap the credit counter.
     - minor
     - The plane discards a cell cut short (an integration rule), and the counter saturates at
       127 and sets a sticky error flag.
     - Reference model test of saturation (``make model-test``). Bench ``core_reset`` and
       ``bad_status`` (planned).
   * - R12
     - The queue table alone holds about 6,900 flops at 0.3645 um2 each, so an average of 0.16
       um2 per cell leaves almost nothing for logic, and the SRAM inputs need hold
       buffers.
     - minor
     - Area is counted from flops and SRAM inputs, and the outline comes from the synthesized
       area. A placed-cell count off the estimate corrects the planned size, with no
       padding and no cut in function.
     - First synthesis and placement counts (planned).
   * - S1
     - The R4 fix did not say when a plane sends its absolute credit. If the plane sends it
       unasked, the link can load a value computed before the plane saw the cells sent
       since the reset, and later absolute words count those cells twice.
     - serious
     - A waiting link sends a credit request every 1,024 cycles and no cell. The plane sends an
       absolute word only in answer, the first one loads the counter, and a running link
       ignores absolute words. The request follows every earlier cell on the link, so the
       answer is exact.
     - Reference model tests of requests, stale answers and the reload (``make model-test``).
       Bench ``credit`` and ``core_reset`` (planned). Murphi protocol model (planned).
   * - S2
     - A grant empties queue 9 in the same cycle as a new cell for queue 9 is enqueued. The
       enqueue links the cell behind the old tail, whose word the dropped hop never reads,
       so the cell is never sent.
     - serious
     - An enqueue in the cycle of an emptying grant is an enqueue to an empty queue. It writes
       head, tail and head descriptor in the table and makes no link write.
     - Murphi buffer-manager pipeline model (planned). Bench ``one_per_frame`` (planned).
   * - S3
     - A queue with 20 cells is granted full in two frames of one slice in a row. The second
       grant starts its chase before the first frame's last hop has written the new head,
       so it starts from the old head and sends cells twice.
     - serious
     - The hop's pointer and descriptor are forwarded to the second grant, and the first frame's
       head write is cancelled.
     - Murphi buffer-manager pipeline model (planned). Bench ``one_per_frame`` with back-to-back
       grants (planned).
   * - S4
     - ``clk`` and ``axi_clk`` reach the pins through separate chip trees. A skew of some tens of
       picoseconds between them uses up the 8 ps hold uncertainty of the hub's 2:1
       crossing, which has no synchronizers.
     - serious
     - The chip must deliver both clocks within 20 ps at the pins (integration notes), and the
       constraints add 20 ps to the setup and hold uncertainty between the two clocks.
     - Sign-off timing at SS and FF with the added uncertainty (planned).
   * - S5
     - The slave accepts AW, and a core reset falls before W arrives. The slave holds an address
       with no data, and after the reset the next W is paired with the stale address, or
       the transfer hangs.
     - minor
     - AW and W are accepted only together, in one cycle, with one shared ready.
     - Top register-path unit test (``make top-unit``). Bench ``axi_reset``, ``core_reset`` and
       ``regs`` (planned).
