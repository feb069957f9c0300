Vervain-ITM interface
=====================

Vervain-ITM takes 64-byte cells from four line-side streams, keeps them in 128 virtual
output queues (VOQs) per stream, and sends one queue's cells every 16-cycle frame as a
padded frame of eight cells, one cell to each of eight fabric planes. This document gives
everything that is seen at the ports and registers of the top (``vervain_itm``), the port
slice (``itm_slice``, four instances ``u_slice0`` to ``u_slice3``) and the distributor
(``itm_distributor``, instance ``u_distributor``). A testbench can be written from it
alone. The specification (doc/specification.rst) explains how the design does it.

A few conventions hold throughout. A signal is "at the port in cycle t" when it is on the
port during clock cycle t and is sampled by the rising edge that ends cycle t. A transfer
on a valid/ready pair happens in a cycle where both are high. Bit 0 is the least
significant bit, and multi-bit fields are unsigned. The clock is ``clk`` (1.25 ns) unless
a table says ``axi_clk`` (2.50 ns, rising on every other rising edge of ``clk``). In the
names below s is a slice number (0 to 3) and p a plane number (0 to 7).


Top ports
---------

================================  =====  =====  ========  =============================================
Port                              Dir    Width  Clock     Function
================================  =====  =====  ========  =============================================
``clk``                           in     1                core clock, 800 MHz
``rst_n``                         in     1      async     core reset, active low
``axi_clk``                       in     1                AXI clock, ``clk`` divided by two
``axi_rst_n``                     in     1      async     AXI reset, active low
``scan_en``                       in     1      ``clk``   scan shift enable
``test_mode``                     in     1      ``clk``   high in scan shift and capture
``scan_in``                       in     49     ``clk``   scan chain inputs
``scan_out``                      out    49     ``clk``   scan chain outputs
``line<s>_valid``                 in     1      ``clk``   line beat valid
``line<s>_first``                 in     1      ``clk``   beat is a cell's header beat
``line<s>_data``                  in     256    ``clk``   line beat
``line<s>_ready``                 out    1      ``clk``   slice s takes a beat
``plane<p>_valid``                out    1      ``clk``   link beat valid
``plane<p>_first``                out    1      ``clk``   first beat of a link cell, or credit request
``plane<p>_data``                 out    128    ``clk``   link beat
``plane<p>_status``               in     32     ``clk``   status word from plane p
``s_axi_awvalid``                 in     1      AXI       write address valid
``s_axi_awready``                 out    1      AXI       write address ready
``s_axi_awaddr``                  in     16     AXI       write byte address
``s_axi_awprot``                  in     3      AXI       ignored
``s_axi_wvalid``                  in     1      AXI       write data valid
``s_axi_wready``                  out    1      AXI       write data ready
``s_axi_wdata``                   in     32     AXI       write data
``s_axi_wstrb``                   in     4      AXI       write strobes
``s_axi_bvalid``                  out    1      AXI       write response valid
``s_axi_bready``                  in     1      AXI       write response ready
``s_axi_bresp``                   out    2      AXI       write response
``s_axi_arvalid``                 in     1      AXI       read address valid
``s_axi_arready``                 out    1      AXI       read address ready
``s_axi_araddr``                  in     16     AXI       read byte address
``s_axi_arprot``                  in     3      AXI       ignored
``s_axi_rvalid``                  out    1      AXI       read data valid
``s_axi_rready``                  in     1      AXI       read data ready
``s_axi_rdata``                   out    32     AXI       read data
``s_axi_rresp``                   out    2      AXI       read response
================================  =====  =====  ========  =============================================

AXI in the clock column means ``axi_clk``. The line and plane ports of the top reach the
slices and the distributor through buffers only, so the timing rules given below for the
partition ports hold at the top's ports too, cycle for cycle.


Cell formats
------------

A cell is 512 bits, carried as two 256-bit beats. Beat 0 is the header beat. Its bits
[63:0] hold the header and its bits [255:64] the first 192 bits of payload. Beat 1 holds
the other 256 bits of payload.

Input header (beat 0 of a line-side cell):

=======  ===========  ===================================================
Bits     Field        Meaning
=======  ===========  ===================================================
[6:0]    destination  destination port, which is also the VOQ number
[7]      reserved     ignored
[31:8]   descriptor   24 bits, carried to the output header unchanged
[63:32]  reserved     ignored, not carried
=======  ===========  ===================================================

Output header (beat 0 of a cell leaving a slice or a plane link):

=======  ============  ===========================================================
Bits     Field         Meaning
=======  ============  ===========================================================
[6:0]    destination   the granted queue
[7]      pad           1 for a pad cell
[10:8]   slot          slot k in the frame, which is also the plane number
[14:11]  count         n, the number of real cells in the frame (1 to 8)
[15]     reserved      0
[39:16]  descriptor    the cell's descriptor, 0 in a pad cell
[41:40]  source        source slice, 0 at the slice port, set by the distributor
[47:42]  reserved      0
[63:48]  frame         frame number of the sending slice
=======  ============  ===========================================================

The payload (beat 0 bits [255:64] and all of beat 1) leaves exactly as it arrived. A pad
cell has an all-zero payload.


Line side
---------

A cell arrives as two beats on ``line<s>_*`` (``in_*`` at the slice), the header beat with
``first`` high and then the data beat with ``first`` low. The two beats need not be in
consecutive cycles. A slice takes at most one cell every two cycles, which is the rate of
a full stream.

``in_ready`` is a registered output, and a beat is taken in every cycle in which
``in_valid`` and ``in_ready`` are both high. The slice claims a cell for every accepted
header beat. ``in_ready`` is low:

* while the slice is in reset,
* after reset, until the slice has seen its first ``frame_start``,
* while the ingress enable (slice register CTRL bit 0) is 0,
* while the allocator has no cell ready beyond those already claimed.

The allocator hands out cells from the recycle FIFO, then cells not used since reset, then
cells from the free list. ``in_ready`` can be low for up to 18 cycles in a row while two or
more cells are free (FREE_CELLS). The free list is popped only once the recycle FIFO is
empty, and only in a link-memory read slot (one cycle in two) that the pointer chase leaves
free on the bank of the list's head, and one frame's chase can hold all eight read slots of
a frame period on that bank. All 512 cells can be filled: from an empty slice, with no
frame granted, a stream of 512 cells to one queue is accepted in full, and ``in_ready``
then stays low until a frame has sent cells.

Because the decision is registered, ``in_ready`` may drop for a cycle between the header
beat and the data beat of a cell, when the header has claimed the last ready cell or the
enable has been cleared. Until that cell's data beat is taken, ``in_ready`` is then high
at least every other cycle, so a cell whose header beat was accepted is always completed
once its data beat is offered, and an offered data beat waits at most one cycle. A
testbench must therefore not expect ``in_ready`` to stay high from a header beat to its
data beat. With the enable at its reset value, ``line<s>_ready`` is high no later than 64
cycles after ``rst_n`` goes high at the top's pin.

An orphan beat is dropped and counted in the slice register ORPHANS, one count per beat.
There are two kinds:

* a data beat (``first`` low) that does not follow an accepted header beat,
* a header beat that follows an accepted header beat with no data beat between them. The
  earlier header beat is dropped, and the later one starts a new cell.

Dropping an orphan realigns the stream at the next header beat, so a later cell is never
paired with the wrong data beat.


Queues and frames
-----------------

Every accepted cell is appended to the queue named by its destination field. A queue
holds its cells in arrival order, and the cells of one queue leave the slice in that
order. Since one frame spreads its cells over the eight planes, the order of a queue's
cells on the fabric side is the order of (frame number, slot) within one source slice.

Select rule
~~~~~~~~~~~

Once per frame each slice chooses one queue. A queue is full when it holds 8 or more
cells.

1. If any queue is full, the slice takes the next full queue in bit-reversed round-robin
   order after the last full queue that it granted. The order is that of the 7-bit
   reversal of the queue number, so it runs 0, 64, 32, 96, 16, 80, 48, 112, 8, ... and
   wraps from 127 to 0. After reset the search starts at queue 0, as if queue 127 had been
   granted last.
2. Otherwise it takes the longest of the nonempty queues whose backlog bit is clear,
   passing over a longer queue whose bit is set. Ties go to the lowest queue number.
3. Otherwise the frame is idle.

The round-robin position moves only when a full queue is granted. A choice is granted
only when the frame's ``frame_go`` is high. Otherwise nothing is sent, nothing changes in
the queues, and the choice is made again for the next frame.

The choice for a frame whose ``frame_start`` is at the slice port in cycle t is made from
the queue lengths and the backlog bits as they stand in one fixed cycle of the preceding
frame period, after the previous grant of that slice has been applied. The exact cycle is
the implementation's, so a testbench checks the select rule only where no cell arrives
and no backlog bit changes at the slice ports from cycle t − 40 to cycle t. A cell whose
data beat is at the slice port by cycle t − 40 is always counted, and so is the previous
grant.

This is the padded-frame dispatch of Gao, Qiu, Zhang and Li, "An in-order packet
switching algorithm for MMM Clos networks based on padded frames" (Journal of Electronics
and Information Technology, 2012, in Chinese, title translated), section 2.1, with the
backlog bitmap in the place of the middle-stage buffer threshold. The paper chooses the
longest queue first and then tests it against the threshold, while here the backlog bit
is tested before the longest queue is chosen. The bit-reversed order is the binary
reversal of Ni, Zhang, Chen and Xu, "An Efficient Self-routed Scheme for Multi-stage
Switching Network" (Telecommunication Engineering, 2012), section 3.1.

Frames and pads
~~~~~~~~~~~~~~~

A granted queue gives n = min(8, length) cells, where length is the queue's length in
the cycle of the grant, before any enqueue of that same cycle. n is at least 1. The frame
carries eight cells in slots k = 0 to 7. Slot k < n carries the queue's k-th oldest cell,
and every slot k >= n carries a pad cell. A pad cell has the granted queue as its
destination, pad = 1, descriptor 0 and a zero payload. Every cell of a frame, pads
included, carries the same n and frame number, and slot k goes to plane k.

Each slice counts its granted frames in a 16-bit frame number. The first frame granted
after reset carries frame number 0, each later granted frame carries the next number, and
the count wraps from 65535 to 0. Idle frames and frames held back by ``frame_go`` take no
number.

For example, queue 37 holds three cells (A, B, C) and no queue is full. The slice grants
queue 37 with n = 3. Slots 0, 1 and 2 carry A, B and C, with count 3, and slots 3 to 7
carry pads with destination 37. Plane 0 receives A, plane 1 B, plane 2 C and planes 3 to 7
one pad each.


Slice ports
-----------

=================  =====  =====  ===================================================
Port               Dir    Width  Function
=================  =====  =====  ===================================================
``clk``            in     1      core clock
``rst_n``          in     1      synchronous reset, active low
``scan_en``        in     1      scan shift enable
``test_mode``      in     1      test mode
``scan_in``        in     10     scan chain inputs
``scan_out``       out    10     scan chain outputs
``in_valid``       in     1      line beat valid
``in_first``       in     1      header beat
``in_data``        in     256    line beat
``in_ready``       out    1      slice takes a beat
``cell_valid``     out    1      cell beat valid
``cell_first``     out    1      beat 0 of a cell
``cell_pad``       out    1      beat of a pad cell
``cell_data``      out    256    cell beat
``frame_start``    in     1      frame start pulse
``frame_go``       in     1      grant allowed in this frame
``backlog``        in     128    backlog bit per destination port
``reg_req``        in     1      register request
``reg_write``      in     1      request is a write
``reg_addr``       in     12     byte address in the slice
``reg_wdata``      in     32     write data
``reg_ack``        out    1      register acknowledge
``reg_rdata``      out    32     read data
=================  =====  =====  ===================================================

Every input is registered at the port, and every output comes straight from a register
(through at most a buffer).

Frame timing
~~~~~~~~~~~~

``frame_start`` is a one-cycle pulse every 16 cycles, and ``frame_go`` is sampled in the
same cycle. ``frame_go`` in other cycles is ignored. If ``frame_start`` is at the slice
port in cycle t, the slice aligns its 16-cycle frame counter to it. If ``frame_go`` is
high in that cycle and the select rule gives a queue, the slice grants that queue, and
beat b (b = 0 to 15) of the frame is on ``cell_*`` in cycle t + FRAME_LATENCY + b, with
FRAME_LATENCY = 20. Cell k is beats 2k and 2k + 1. ``cell_first`` is high on beat 2k.
``cell_pad`` is high on both beats of a pad cell. ``cell_valid`` is high on all 16 beats
of a granted frame and low in every other cycle, so an idle frame sends nothing. The
distributor therefore knows the cycle of every beat that a slice can send.

The ``backlog`` port register is the one that select reads. A bit set means that some
plane reports a backlog for that destination port.


Distributor ports
-----------------

=========================  =====  =====  ============================================
Port                       Dir    Width  Function
=========================  =====  =====  ============================================
``clk``                    in     1      core clock
``rst_n``                  in     1      synchronous reset, active low
``scan_en``                in     1      scan shift enable
``test_mode``              in     1      test mode
``scan_in``                in     7      scan chain inputs
``scan_out``               out    7      scan chain outputs
``slice<s>_valid``         in     1      ``cell_valid`` of slice s
``slice<s>_first``         in     1      ``cell_first`` of slice s
``slice<s>_pad``           in     1      ``cell_pad`` of slice s
``slice<s>_data``          in     256    ``cell_data`` of slice s
``slice<s>_frame_start``   out    1      ``frame_start`` of slice s
``slice<s>_frame_go``      out    1      ``frame_go`` of slice s
``slice<s>_backlog``       out    128    ``backlog`` of slice s
``plane<p>_valid``         out    1      link beat valid
``plane<p>_first``         out    1      first link beat, or credit request
``plane<p>_data``          out    128    link beat
``plane<p>_status``        in     32     status word
``reg_req``                in     1      register request
``reg_write``              in     1      request is a write
``reg_addr``               in     12     byte address in the distributor
``reg_wdata``              in     32     write data
``reg_ack``                out    1      register acknowledge
``reg_rdata``              out    32     read data
=========================  =====  =====  ============================================

Every port is registered, except ``plane<p>_status``, which is decoded on its way into
the first register (see the specification's timing budgets).

Frame schedule
~~~~~~~~~~~~~~

The distributor runs one 16-cycle frame counter. ``slice<s>_frame_start`` pulses once
every 16 cycles, and slice s's pulse comes 4s cycles after slice 0's. Counting the
distributor's first cycle out of reset as cycle 0, slice s's pulses are at its port in
cycles 16k + 4s + 1, from k = 0 for slices 1 to 3 and from k = 1 for slice 0 (cycle 17).

``slice<s>_frame_go`` is high with ``slice<s>_frame_start`` when every plane FIFO can take
one more cell on top of its level and the cells already promised to it, and no other
slice is owed a frame. A cell is promised from the ``frame_start`` of a frame sent with
``frame_go`` high until it is written into the FIFO, or, for an idle frame, until the
cycle in which it would have been written. Each plane FIFO holds 32 cells, so no cell
that a slice sends is ever dropped.

When a plane limits the frames, its room goes to the slices in turn. A slice whose frame
start finds too little room, while no slice is owed a frame, becomes owed one. Until that
slice has been sent ``frame_go``, which it gets at its first frame start with room, every
other slice's ``frame_go`` stays low. So from the first frame start of slice s with
``frame_go`` low after its last frame with ``frame_go`` high, up to its next frame with
``frame_go`` high, at most three frames of other slices are sent ``frame_go``, and no
other slice more than once. The distributor does not know which slices have cells, so an
idle slice is owed a frame in the same way, and its frames count among those three. For
example, with plane 0 taking one cell at a time and only slices 0 and 2 busy, the two
slices are granted in turn and take the same share of the frames.

Rotation
~~~~~~~~

Because the slices are 4 cycles apart and a cell takes 2 cycles, cell k of every slice's
frame goes to plane k, and the planes see the slices in turn. Counting 2-cycle slots j =
0 to 7 from the cycle in which slice 0's beat 0 arrives, slice s feeds plane (j − 2s) mod
8 in slot j. Plane p receives one cell every 4 cycles at full load, from slices 0, 1, 2 and 3
in turn. The distributor writes the slice number into
header bits [41:40] of beat 0 and changes nothing else in the cell.

For example, if slice 0's frame starts at cycle 0, its cells arrive at cycles 20, 22, ...,
34 for planes 0 to 7. Slice 1's frame starts at cycle 4, and its cells arrive at cycles
24, 26, ..., 38, so plane 0 takes slice 1's cell at cycle 24 and plane 2 takes slice 0's
cell at cycle 24.


Plane links
-----------

A link cell is four 128-bit beats in four consecutive cycles:

=========  ==============================
Link beat  Contents
=========  ==============================
0          cell beat 0, bits [127:0]
1          cell beat 0, bits [255:128]
2          cell beat 1, bits [127:0]
3          cell beat 1, bits [255:128]
=========  ==============================

``plane<p>_valid`` is high on all four beats and ``plane<p>_first`` on beat 0 only. Each
plane's link sends the cells in the order in which they reached its FIFO, which is the
order of their arrival cycles at the distributor. Every cell sent takes one credit, pads
included. A disabled plane (distributor register CTRL) finishes the cell it has started
and then sends nothing, and its FIFO holds its cells.

A credit request is a single cycle with ``plane<p>_first`` = 1, ``plane<p>_valid`` = 0 and
``plane<p>_data`` = 0.

The plane must discard a cell that is cut short, that is a cell whose beat 0 is not
followed by three more beats with ``valid`` high before a cycle with ``valid`` low. This
happens only when the core is reset in the middle of a cell.

Status word
~~~~~~~~~~~

Each plane may send one status word per cycle on ``plane<p>_status``.

=======  ==============  ========================================================
Bits     Field           Meaning
=======  ==============  ========================================================
[31]     valid           a word with valid = 0 is ignored whole
[30:28]  segment         backlog segment, ports 16 x segment to 16 x segment + 15
[27:24]  returned        credits returned, 0 to 15
[23]     absolute flag   the word carries an absolute credit
[22:16]  absolute        absolute credit, 0 to 127
[15:0]   backlog         bit i is the backlog of port 16 x segment + i
=======  ==============  ========================================================

The backlog bits of every valid word overwrite that segment of the plane's 128-bit
bitmap, whatever the link's credit state. The backlog seen by every slice is the OR of
the eight planes' bitmaps. After a core reset every bitmap is clear.

Credit rule
~~~~~~~~~~~

Each link keeps a 7-bit credit counter (0 to 127). A link is in one of two states.

* Waiting. Every link is waiting after a core reset. Counting the distributor's first
  cycle out of reset as cycle 0 (cycle 6 of the core reset's release, see Resets), a
  waiting link sends nothing in cycles 0 to 1,023, neither cells nor credit requests, and
  it ignores the returned and absolute fields of every status word. Every enabled waiting
  link puts a credit request on its pins in cycle 1,024 and again every 1,024 cycles
  (2,048, 3,072, ...) while it is still waiting. A disabled plane's link sends no request,
  and once the plane is enabled its next request falls on the next of these cycles. The
  link loads the counter from bits [22:16] of the first valid status word with the
  absolute flag set that is at its status pins at least one cycle after its first request
  since the reset, and it is then running. The returned field of that word is ignored. An
  absolute word at the pins before that, or in the cycle of the request itself, is
  ignored.
* Running. The link reads a cell from its FIFO only in its plane's read slot, one cycle
  in four, and only with the counter at 1 or more at the start of that cycle. The cell
  takes its credit in that cycle, and its beat 0 is on the link pins 3 cycles later. The
  returned field of every valid word is added. A sum that would pass 127 stops at 127 and
  sets the plane's sticky bit in CREDIT_ERRORS. Absolute words are ignored, apart from
  their returned and backlog fields.

A returned credit is in the counter no later than the end of the second cycle after its
word is at the pin.

The plane side must keep to four rules (integration notes, section Plane side). It sends
an absolute word only in answer to a request. It answers a request within 1,024 cycles,
with the answer at the block's status pins no later than 1,024 cycles after the request
was at the link pins, or it does not answer at all. The absolute credit is its free cell
space less the credits that it has freed and will return in later words. An absolute word
does not cancel any return still owed.

This rule makes the loaded credit exact. Credits that were in flight when the core was
reset are lost, so the counter cannot simply restart at a fixed value. The request
travels on the link behind every cell sent before the reset, so when the plane answers it
the plane has already received (or discarded, if cut short) every one of those cells.
While the link waits it sends nothing more, so no cell can overtake the answer either.

The silent period is needed because a second reset can fall while an answer is on its
way. Suppose that a link asked for its credit at once after a reset. After power-up the
link asks, and the core is reset while the answer is on its way. The link asks again, the
old answer arrives and loads the counter, and the link sends a cell behind its new
request, so the plane's answer to that request does not count the cell. The core is
reset a second time before that answer arrives, and the answer then loads the counter,
which counts the cell's buffer slot both as credit and as occupied. The plane's buffer
can then overflow. With the silent period, every answer to a request from before a reset
arrives while the link ignores it, because the plane answers within 1,024 cycles or
never, and only an answer to the link's own request since the reset can load the
counter. A running link ignores absolute words as a guard against a plane that breaks
the answer-time rule.


Fixed latencies
---------------

Both figures are counted in clock edges with the plane FIFO empty and credit in hand, and
both are measured by probing the named registers in a top-level simulation.

.. list-table::
   :header-rows: 1
   :widths: 70 10 10

   * - Path
     - Edges
     - Bound
   * - cell: slice output register, distributor input register, FIFO write of beat 0 then
       beat 1, FIFO read, link output register
     - 5
     - 8
   * - backlog: status word at the distributor pin, plane bitmap register,
       ``slice<s>_backlog`` register, slice backlog port register
     - 3
     - 4

With the FIFO empty and credit in hand, a cell whose beat 0 is on ``cell_*`` in cycle u
has its link beat 0 on ``plane<p>_*`` in cycle u + 5. Credit in hand means a running link
with its counter at 1 or more in cycle u + 2, which is the plane's read slot for that cell.
Without it the cell is read in the first later read slot (u + 6, u + 10, ...) that finds
the counter at 1 or more, and its link beat 0 follows 3 cycles after that read. A status
word at the pin in cycle t is in the slice's backlog register from cycle t + 3.


Register bus
------------

The hub in the top reaches each partition on its own register bus (``reg_*``), through
one bus station in each direction. A request carries 46 bits (``reg_req`` and 45 bits of
``reg_write``, ``reg_addr`` and ``reg_wdata``) and an acknowledgement 33 bits
(``reg_ack`` and ``reg_rdata``). The bus is the same at every partition.

* ``reg_req`` is a one-cycle pulse, with ``reg_write``, ``reg_addr`` and ``reg_wdata``
  valid in that cycle.
* A partition has at most one request outstanding.
* The partition answers with a one-cycle ``reg_ack`` pulse exactly 3 cycles after
  ``reg_req`` at its port. This holds for the slices and the distributor alike.
  ``reg_rdata`` is valid with ``reg_ack`` and is 0 for a write.
* ``reg_addr`` is a byte address of a 32-bit word, and bits [1:0] are ignored.
* Unmapped reads return 0 and unmapped writes are ignored. Both are acknowledged, and so
  are writes to read-only registers, which change nothing.
* A partition in reset never acknowledges.


AXI4-Lite slave
---------------

The AXI4-Lite slave runs on ``axi_clk`` with a 16-bit byte address and 32-bit data.

============================  ==================  =========================================
Address                       Target              Response
============================  ==================  =========================================
0x0000 to 0x0FFF              top registers       OKAY
0x1000 x (s + 1) + offset     slice s             OKAY
0x5000 + offset               distributor         OKAY
0x6000 to 0xFFFF              none                DECERR, no access made
============================  ==================  =========================================

The offset is the low 12 bits of the address. Address bits [1:0] are ignored at every
target. A read with DECERR or SLVERR returns ``rdata`` 0.

Handshake rules:

* The slave handles one transfer at a time. It accepts no new address until the
  response of the last transfer has been taken (``bready`` or ``rready``).
* A write is accepted only with its address and data together. ``awready`` and
  ``wready`` are always equal, and they are high for one cycle, in a cycle where
  ``awvalid`` and ``wvalid`` are both high. A master that offers AW and W in different
  cycles is accepted once both are offered.
* ``arready`` is high for one cycle, in a cycle where ``arvalid`` is high.
* An idle slave out of reset raises its ready in the cycle after it first sees the valids
  (both of them for a write).
* If a read and a write are both offered while the slave is idle, the write is accepted
  first, and the read waits for the write's response to be taken. The choice is made from
  the valids of the cycle before the ready rises, so a read offered alone can be taken in
  the cycle in which AW and W first appear.
* Outside resets, ``bvalid`` or ``rvalid`` rises 2 ``axi_clk`` cycles after the handshake
  for the top registers, DECERR and a strobe SLVERR, and 6 cycles after it for a
  partition.
* A write is done only with ``wstrb`` = 4'hF. Any other strobe gives SLVERR and writes
  nothing, except from 0x6000 up, where the response is DECERR.
* ``awprot`` and ``arprot`` are ignored.
* Every ready is low while either domain is in reset and until the core reset has been
  released at the end of the reset-station chain (see Resets).

Every SLVERR and DECERR response is counted in the top register AXI_ERRORS.


Registers
---------

Reset values apply to the register's own domain (top registers: the AXI reset, partition
registers: the core reset). Counters are 32 bits wide and wrap. In the type column RO
is read-only, RW read and write, RC a counter that any write clears to 0 whatever the
data, and W1C a set of sticky bits that a write of 1 clears. Bits not listed read as 0.

Each partition counter counts its event by the end of the cycle given below, so a read
whose ``reg_req`` is at the partition's port after that cycle includes it:

=====================  ============================================================  =======
Counter                Event                                                         Cycle
=====================  ============================================================  =======
CELLS_IN               data beat of a cell taken at the slice port in cycle d        d + 2
ORPHANS                beat taken at the slice port in cycle d that makes an orphan  d + 1
                       (the stray data beat, or the header beat that follows an
                       unfinished cell)
FRAMES                 ``frame_start`` of a granted frame at the slice port in       t + 1
                       cycle t
CELLS_OUT, PADS_OUT    beat 0 of the cell on ``cell_*`` in cycle u                   u − 1
CELLS_SENT p           link beat 0 of the cell on ``plane<p>_*`` in cycle v          v − 2
=====================  ============================================================  =======

Top registers
~~~~~~~~~~~~~

The top registers live in the AXI domain and keep their values through a core reset.

======  ============  ====  ============  ==================================================
Offset  Name          Type  Reset         Contents
======  ============  ====  ============  ==================================================
0x000   ID            RO    0x5649_5431   design identifier
0x004   SCRATCH       RW    0             [31:0] free for software
0x008   CORE_RESETS   RO    0             number of core resets that began while the AXI
                                          domain was out of reset (the power-up reset is not
                                          counted, nor is a core reset that follows the
                                          previous one with ``rst_n`` high for fewer than 3
                                          ``clk`` cycles)
0x00C   AXI_ERRORS    RO    0             number of SLVERR and DECERR responses
======  ============  ====  ============  ==================================================

Slice registers
~~~~~~~~~~~~~~~

======  ================  ====  =====  ===========================================================
Offset  Name              Type  Reset  Contents
======  ================  ====  =====  ===========================================================
0x000   CTRL              RW    1      [0] ingress enable (0 holds ``in_ready`` low)
0x004   FREE_CELLS        RO    512    [9:0] cells free for the allocator, counting a cell
                                       that a header beat has claimed until its data beat
                                       is written
0x008   CELLS_IN          RC    0      cells accepted, write clears
0x00C   CELLS_OUT         RC    0      real cells sent, write clears
0x010   PADS_OUT          RC    0      pad cells sent, write clears
0x014   ORPHANS           RC    0      orphan beats dropped, write clears
0x018   FRAMES            RC    0      frames granted, write clears
0x020   QUEUE_INDEX       RW    0      [6:0] queue read by the next three registers
0x024   QUEUE_LENGTH      RO    0      [9:0] length, [16] full, of queue QUEUE_INDEX
0x028   QUEUE_POINTERS    RO    0      [8:0] head cell, [24:16] tail cell, of queue QUEUE_INDEX
0x02C   QUEUE_DESCRIPTOR  RO    0      [23:0] descriptor of the head cell of queue QUEUE_INDEX
======  ================  ====  =====  ===========================================================

FREE_CELLS reads 512 when the slice holds no cell and no traffic is moving.
QUEUE_POINTERS and QUEUE_DESCRIPTOR read 0 for an empty queue.

Distributor registers
~~~~~~~~~~~~~~~~~~~~~

=====================  ==============  ====  =====  ==============================================
Offset                 Name            Type  Reset  Contents
=====================  ==============  ====  =====  ==============================================
0x000                  CTRL            RW    0xFF   [7:0] plane enable, bit p for plane p
0x004                  CREDIT_ERRORS   W1C   0      [7:0] sticky saturation flag per plane
0x010 + 4p             PLANE_STATUS p  RO    0      [6:0] credit, [8] running, [21:16] FIFO level
0x040 + 4p             CELLS_SENT p    RC    0      cells sent on plane p, pads included
0x100 + 16p + 4w       BITMAP p, w     RO    0      plane p bitmap, ports 32w to 32w + 31
=====================  ==============  ====  =====  ==============================================

In BITMAP, w runs from 0 to 3 and bit i is port 32w + i. The FIFO level counts cells
(0 to 32). Credit requests are not counted in CELLS_SENT.


Resets
------

The core reset (``rst_n``) and the AXI reset (``axi_rst_n``) are asynchronous at the top's
pins, each is synchronized in its own clock domain by two flops, and each can be asserted
alone. While a domain is in reset, no port behind it accepts a transfer:
``line<s>_ready`` and every ``plane<p>_valid`` and ``plane<p>_first`` are low, status
words are ignored, no partition acknowledges a register request, and every AXI ready is
low.

The cycles of a reset edge are counted in its own clock from the cycle at whose end the
synchronizer first samples the new level of the pin (cycle 0). The core reset then passes
three reset stations on its way to the five partitions and to the hub's core side, and
each partition registers it at its port, so all five partitions enter and leave reset on
the same edge:

=====  ===================================================  ===================================================
Cycle  ``rst_n`` falls                                      ``rst_n`` rises
=====  ===================================================  ===================================================
5      partition ``rst_n`` ports and hub core side low      partition ``rst_n`` ports high
6      partitions in reset, status words ignored, last      first cycle of the partitions out of reset (cycle 0
       cycle of an OKAY response to a partition access      of the distributor's frame schedule and credit rule)
7      every port behind the core domain idle               hub core side ready for register accesses
8      every AXI ready low
=====  ===================================================  ===================================================

The AXI reset takes effect in the AXI domain without stations, and the AXI side is idle
from ``axi_clk`` cycle 3 of its assertion.

Core reset alone:

* Every cell held in the slices and the plane FIFOs is lost, and every partition register
  returns to its reset value. A link cell in progress is cut short, and the plane discards
  it.
* Every backlog bitmap is cleared, and every link is waiting (see Credit rule).
* Every AXI transfer to a partition whose response has not appeared on ``bvalid`` or
  ``rvalid`` by cycle 6 completes with SLVERR, and one accepted in cycles 6 and 7 does
  too. Up to cycle 6 a response can still appear with OKAY and valid read data. A write
  that had already reached a partition may or may not have taken effect before the
  reset. A response already on ``bvalid`` or ``rvalid`` stays as it was. Accesses to the
  top registers are answered at once and complete normally.
* CORE_RESETS counts the reset as its register row states, and the other top registers keep
  their values.
* The AXI readies stay low until the core reset has been released at the end of the
  reset-station chain, so the first access after the reset reaches partitions that are
  already running.

AXI reset alone:

* The AXI side forgets its transfer, and ``bvalid`` and ``rvalid`` are low. A write that
  had already been passed to the core side may still take effect. An acknowledgement
  that belongs to a transfer from before the reset is discarded, so a later transfer
  never receives data or a response that belongs to an earlier one.
* The top registers return to their reset values.
* Cell traffic, credit and backlog are not affected.

After either reset, the AXI readies go high no later than 16 ``axi_clk`` cycles after the
later of the two resets has gone high at its pin. An access offered in the first cycle
after a reset ends is held by its valid signals until then, and completes normally.


Requests that meet
------------------

Where two requests can meet on one resource in one cycle, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - enqueue to a queue and a grant of that queue in one cycle
     - both apply, and the length becomes length + 1 − n, where n counts the cells present before that cycle's enqueue
   * - enqueue in the cycle of a grant that empties the queue
     - the cell becomes the head of an otherwise empty queue and is sent in a later frame, after every cell of the grant
   * - grants of one queue in two successive frames
     - the second frame starts with the cell after the last cell of the first frame, even when the first frame's head update has not yet been written
   * - register write to a counter and an event of that counter
     - the write wins, so the counter reads 0 and the event of that cycle is not counted
   * - write of 1 to a CREDIT_ERRORS bit and a saturation of that plane
     - the bit stays set
   * - register read and an event of that register
     - the order is free, so the value read may or may not include the event
   * - credit return and a cell read on one link
     - both apply, and the counter becomes count − 1 + returned, saturating at 127
   * - absolute credit word while the link is running
     - the absolute field is ignored, and the returned and backlog fields apply
   * - status words of two planes for one segment
     - each word writes its own plane's bitmap, and the slices see the OR
   * - AXI read and write offered together
     - the write is taken first, and the read after the write's response has been taken
   * - write of distributor CTRL (plane enable) during a link cell
     - the cell is finished and the plane stops after it
   * - write of slice CTRL (ingress enable) during a line cell
     - the cell is completed, with ``in_ready`` high at least every other cycle until its
       data beat is taken, and ``in_ready`` then stays low

Scan and test mode
------------------

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift both are 1 and the
clocks run at 100 MHz. ``test_mode`` high holds every SRAM disabled, so the memories keep
their contents and drive no unknown value during scan. The top's ``scan_in[i]`` and
``scan_out[i]`` serve these chains:

=========  ================================
Bits       Chain
=========  ================================
10s + i    slice s, chain i (i = 0 to 9)
40 + i     distributor, chain i (i = 0 to 6)
47         top, ``clk`` domain
48         top, ``axi_clk`` domain
=========  ================================

Every chain inverts, because the scan flops have an inverting output only, so a chain
with an odd number of flops delivers the complement of its input.
