Vervain-ITM specification
=========================

Vervain-ITM is the fabric ingress traffic manager of a router line card. It sits between
the segmentation block, which cuts packets into 64-byte cells, and a three-stage Clos
fabric with eight middle-stage planes and 128 destination ports. Four port slices each
take one cell every two cycles, keep the cells in 128 virtual output queues (VOQs), and
once every 16-cycle frame send one queue's cells as a padded frame of eight cells, one for
each plane. A distributor rotates the four slices across the eight planes, buffers each
plane against link credit, and returns the planes' backlog bitmaps to the slices. At
800 MHz a slice carries 400 Mcell/s of 512 bits, so one subsystem carries 4 x 512 bits x
400 Mcell/s = 819 Gb/s. The chip holds four subsystems.

The ports, formats, registers and every rule that a testbench needs are in
doc/interface.rst. This document explains how the design works and how it is built. The
partition and die sizes below come from the synthesized netlists behind the layouts of
1968855, from which the sizes script (flow/sizes.py) derives them. The power figures are
estimates of the plan, and so is every figure that rests on the SRAM models, which have a
single timing view.

The design is built in ASAP7. Setup is signed off at SS (0.63 V, 100 C), hold at FF, and
power is analysed at TT.


Levels and names
----------------

====================  ===================  ============================  ===========================
Level                 Module               Instances                     Estimate
====================  ===================  ============================  ===========================
top                   ``vervain_itm``      1                             12,000 cells of its own
port slice            ``itm_slice``        ``u_slice0`` to ``u_slice3``  22,000 cells, 10 macros
distributor           ``itm_distributor``  ``u_distributor``             19,000 cells, 8 macros
====================  ===================  ============================  ===========================

The slices and the distributor are hardened partitions, and the top is assembled around
them. The four slices are one hardened block with no parameter override or strap.
Whatever must differ between them (the frame phase and the source slice number) is set
by the distributor, which knows which port a cell came in on.

The shared parameters live in the package ``itm_pkg``:

=================  =======  ====================================================
Parameter          Value    Meaning
=================  =======  ====================================================
``CELL_DEPTH``     512      cells in a slice's buffer
``CELL_W``         9        cell pointer width, $clog2(CELL_DEPTH)
``LEN_W``          10       queue length width, $clog2(CELL_DEPTH + 1)
``QUEUES``         128      VOQs per slice, one per destination port
``DESC_W``         24       cell descriptor carried from input to output header
``FRAME_CELLS``    8        cells per frame, one per plane
``FRAME_CYCLES``   16       cycles per frame
``FRAME_LATENCY``  20       cycles from ``frame_start`` to the frame's first beat
``SLICES``         4        port slices
``PLANES``         8        fabric planes
``SLICE_CHAINS``   10       scan chains in a slice
``DIST_CHAINS``    7        scan chains in the distributor
``TOP_CHAINS``     2        scan chains of the top, one on each clock
``SCAN_CHAINS``    49       4 x 10 + 7 + 2, the width of the top's scan ports
=================  =======  ====================================================


Clocks and modes
----------------

=============  ===========  =======  =========================================================
Clock          Port         Period   Reaches
=============  ===========  =======  =========================================================
``clk``        ``clk``      1.25 ns  every level
``axi_clk``    ``axi_clk``  2.50 ns  the top only (AXI slave, top registers, AXI side of the
                                     register hub)
=============  ===========  =======  =========================================================

``axi_clk`` is ``clk`` divided by two in the chip's clock generator. It enters on its own
pin, and its rising edges fall on every other rising edge of ``clk``. The two clocks are
timed together as synchronous clocks, with no clock groups and no false paths between
them, and there are no asynchronous domains. The partitions see ``clk`` alone.

Because the divider is outside the block, the two clocks reach our pins through separate
chip-level trees. The chip must deliver them within 20 ps of each other at the pins, and
our constraints add that 20 ps to the uncertainty of every path between the two clocks.
Such paths then see 55 ps of setup uncertainty (35 + 20) and 28 ps of hold uncertainty
(8 + 20), while paths within one clock see 35 ps and 8 ps. Without the added margin a
skew between the pins would eat into the hold margin of the hub's 2:1 crossing, which has
no synchronizers.

=========  ============  ============  ===========  =============
Mode       ``clk``       ``axi_clk``   ``scan_en``  ``test_mode``
=========  ============  ============  ===========  =============
func       1.25 ns       2.50 ns       0            0
shift      10 ns         10 ns         1            1
=========  ============  ============  ===========  =============

The I/O delays of the top's ports apply in func only. The partition port budgets are read
in both modes, since hold does not depend on the period. In shift mode every clock runs at
100 MHz, and only the scan paths matter.


Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are asynchronous
active-low pins. Each is synchronized in the top by a two-flop synchronizer behind the
``reset_sync`` wrapper, and everything else uses a synchronous reset, because the ASAP7
scan flops have no asynchronous reset. Large data registers that need no reset (cell data
and SRAM write data) have none.

The synchronized core reset reaches each of the five partitions through its own chain of
three reset stations, and the hub's core side through a chain of the same depth. A
partition's ``rst_n`` port is synchronous, and each partition registers it at the port
like any other input, so a partition leaves reset one cycle after its ``rst_n`` port
rises. All five partitions leave reset on the same edge, six ``clk`` cycles after the
synchronizer first samples the pin high. The hub raises its core-ready flag one cycle
after that, and the AXI side issues no partition access before it sees that flag, so the
first register access after a core reset finds the partitions running.

The synchronizer and the stations carry the reset level and have no reset of their own.
At power-up they hold unknown values until the low level has passed through them, and
synthesis of the top reports the register stations' valid bits as unknown until then.
The core reset must therefore be held low for at least 8 ``clk`` cycles at power-up: two
synchronizer flops, three stations, the partition's port register, the cycle in which
the partitions' logic takes the reset, and one cycle for the asynchronous pin. The
integration notes carry this as a rule for the chip.

What a reset of each domain alone does, and that no port takes a transfer while the logic
behind it is in reset, is stated in the interface document (section Resets). Two points
shape the design. A core reset loses the credits that are in flight on the status
channels, so each link reloads its credit from an absolute answer of its plane (see the
distributor below). A reset of one domain must neither hang the register path nor hand
an old answer to a new transfer, so the hub completes every open transfer with SLVERR on a
core reset and tags its requests so that an answer from before an AXI reset is
recognized and dropped.


Data path
---------

Port slice
~~~~~~~~~~

A slice is built from six units. We follow one cell through them.

``slice_ingress`` takes the two beats of a cell from the line. The header beat names the
destination port, which is also the VOQ number. The unit takes a free cell address from
the buffer manager, holds beat 0, and writes the whole 512-bit cell into the cell buffer
in one write cycle when beat 1 arrives. ``in_ready`` is a register, so the unit decides
one cell ahead whether another cell can be taken: it stays high only while the allocator
holds a ready cell beyond those that accepted header beats have already claimed. When a
header has claimed the last ready cell, ``in_ready`` drops for a cycle, and it then rises
at least every other cycle until that cell's data beat has been taken, so a cell whose
header was accepted is always completed. Orphan beats (a data beat with no header before
it, or a header followed by another header) are dropped and counted, so the stream
realigns at the next header.

``cell_buffer`` holds eight ``fakeram_256x128`` macros behind the ``sram_256x128``
wrapper, in two groups of four. Cell c lives in group c[8] at row c[7:0], and quarter i
of the cell (128 bits) lives in SRAM i of that group. The slice's frame counter divides
time into write cycles (even) and read cycles (odd). One cell write and one cell read
every two cycles then never meet on a single-port macro.

``buffer_manager`` owns the link memory, two ``fakeram7_256x34`` macros behind
``sram_256x34``. Each cell has one 34-bit word (bank c[0], row c[8:1]) holding the
pointer to its successor (9 bits) and the successor's descriptor (24 bits). Keeping the
successor's descriptor in the predecessor's word means that the frame builder has the
head cell's header in hand without another read. The macros have no write mask, so a
word is always written whole, and linking a new cell behind a queue's tail is one write.
Each bank reads on even cycles and writes on odd cycles. The pointer chase takes the read
slots and the enqueue links take the write slots, so the traffic that must happen is one
read and one write per two cycles. The free list is chained through the same pointer
field. A recycle FIFO of 8 cells takes the cells that a frame has read out. The allocator
takes recycled cells first, then cells never used since reset, which a counter hands out
in order so that the link memory needs no initialization. It pops the free list only when
both are exhausted, and a dequeued cell is pushed to the free list only when the recycle
FIFO is full. At full load the cells go round through the recycle FIFO, and free-list
pops and pushes fall into slots that the chase and the links leave spare. A link word is
written three cycles after its enqueue, in the first write slot of its bank.

``queue_table`` holds 128 entries of head, tail, length (10 bits), full flag (length of 8
or more) and the head cell's descriptor. It takes one enqueue and one grant in the same
cycle, on the same queue too, and the length and full flag take both in that cycle
(length + 1 − n).

``queue_select`` picks the queue for the next frame. Among full queues it goes
round-robin in bit-reversed queue order. Otherwise it takes the longest of the nonempty
queues whose backlog bit is clear, with ties to the lowest number. Otherwise the frame is
idle.
It reads a snapshot of the lengths, full flags and backlog bits taken after the previous
grant has been applied, and it may use up to 12 cycles of pipeline. The 128-way
comparison is the hardest timing in the slice, so select was built first. The
bit-reversed order spreads successive grants across the queue numbers, in the way that
the binary reversal in "An Efficient Self-routed Scheme for Multi-stage Switching
Network" (section 3.1) spreads consecutive cells across time slots. The frame with pads
is the padded-frame dispatch of "An in-order packet switching algorithm for MMM Clos
networks based on padded frames" (section 2.1), both cited in full in the interface
document.

``frame_builder`` grants at ``frame_start`` when ``frame_go`` is high. It takes n =
min(8, length) cells. It chases the pointers at one hop per two cycles, reads each cell
on a read cycle, and sends cell k (beats 2k and 2k + 1) for plane k. Slots k >= n carry
pad cells. The first beat leaves FRAME_LATENCY = 20 cycles after ``frame_start``, which
covers the chase of eight cells, the cell reads and the output register.

The output header is built afresh for each slot, and the header bits stored with the cell
are not used for it. Slot 0 takes its descriptor from the queue table's head descriptor,
which the grant reads with the head pointer, and slot k (1 to n − 1) takes the successor
descriptor that the chase finds in the link word of cell k − 1, with its pointer. The
descriptor of a cell thus travels from its enqueue to the output with the cell's pointer,
either in the table (for the head) or in its predecessor's link word. Pads carry
descriptor 0, which the output register sets, as it zeroes their payload.

Three same-cycle cases in the frame builder needed a written rule:

* The hop after a frame's last cell gives the queue's new head only when the grant left
  cells behind (length at the grant greater than n). A grant that empties its queue drops
  that hop. Without this rule the hop reads the last cell's old free-list successor, and
  a frame that follows would send a free cell or another queue's cell.
* An enqueue in the same cycle as a grant that empties the queue is an enqueue to an
  empty queue. It writes head, tail and head descriptor in the table and makes no link
  write.
* If the next grant of the same queue comes before the last hop's result has been
  written to the table, the hop's pointer and descriptor are forwarded to that grant and
  the older frame's head write is cancelled.
* A link write to a word that the chase reads (rule (c) of the design review) needs no
  forwarding path. A grant counts only cells enqueued before its cycle, and enqueues and
  grants fall in even cycles, so a cell is enqueued at least two cycles before the grant
  that counts it. The grant's first hop reads two cycles after the grant, so no chase read
  needs a link word sooner than four cycles after its enqueue, while the word is written
  after three. The assertion ``chase_clear_of_links`` in the buffer manager checks in
  simulation that the chase never reads a word whose link write is still pending.

``slice_regs`` is the register slave. It holds the ingress enable, the counters, and the
indirect reads of the queue table.

For example, queue 37 of slice 1 is empty when a cell for port 37 arrives. The ingress
takes cell address 200 from the recycle FIFO and writes the cell into group 0, row 200 on
the next write cycle. Because the queue was empty, the table makes cell 200 both head and
tail and stores its descriptor as the head descriptor, with no link write. Two more cells
arrive (addresses 17 and 301), and each is linked behind the tail by one write of the
tail's link word. No queue is full at the next select, and queue 37 is the longest with
its backlog bit clear, so it is chosen. At ``frame_start`` the frame builder grants it with
n = 3, sends cells 200, 17 and 301 in slots 0 to 2 and pads in slots 3 to 7, and drops the
hop after cell 301 because the queue is now empty. The three cells go to the recycle FIFO
once they have been read.

Distributor
~~~~~~~~~~~

``frame_scheduler`` runs one 16-cycle frame counter. It pulses
``slice<s>_frame_start`` so that slice s's frame starts 4s cycles after slice 0's, and
decides each pulse's ``frame_go`` by the rule in the interface document (Vervain-ITM
interface, section "Frame schedule"). A 6-bit count per plane holds the cells already
promised, and a one-hot register names the slice that is owed a frame: it is set at a
frame start that finds no room while no slice is owed, and cleared when the owed slice
is sent ``frame_go``. A frame started with ``frame_go`` high promises one cell to every
plane. Each promise is released in the cycle where that plane's cell finishes its write,
whether the slice granted the frame or left it idle, because the distributor learns of an
idle frame only when its beats fail to come.

``plane_crossbar`` rotates the slices across the planes. Slice s's cell k reaches the
distributor 20 + 4s + 2k cycles after slice 0's frame start, so in 2-cycle slot j slice s
feeds plane (j − 2s) mod 8. Each plane then takes one 2-beat cell every 4 cycles, from the
slices in turn, and each slice visits the planes 0 to 7 in order. The crossbar writes the
source slice number into header bits [41:40].

``plane_fifo`` (one per plane) holds one ``fakeram7_64x256`` behind ``sram_64x256``, so
32 cells of two 256-bit entries. A plane's FIFO writes in the two cycles of its arrival
slot and reads in the other two, so the single port never has a read and a write in one
cycle.

``link_sender`` (one per plane) splits each 256-bit entry into two 128-bit link beats and
keeps the plane's credit counter. Credits in flight across a core reset are lost, so
after a reset each link learns its plane's free space again from an absolute answer to a
credit request, by the credit rule of the interface document (section Credit rule),
which also gives its reason. The links share one request timer, because they leave reset
together. Every link stays silent for 1,024 cycles after the reset, then sends its
request and repeats it every 1,024 cycles until an answer has loaded the counter. The
counter saturates at 127 and flags an error on a return that would pass it. A reset in
the middle of a cell cuts the cell short, and the plane discards it.

``status_receiver`` (one per plane) decodes the 32-bit status word. ``backlog_merge``
writes each valid word's 16 backlog bits into that plane's 128-bit bitmap, ORs the eight
bitmaps, and registers the result once for each slice. The status ports are the one
written exception to the rule that every partition port is a register. Their decode
(valid and segment onto 16 of the 128 register enables) sits between the pin and the
bitmap register. A port register in front would make the backlog path 4 edges long,
exactly at its bound, and we keep a cycle in hand instead.

``distributor_regs`` is the register slave: plane enables, credit error flags, the credit
and FIFO level of each plane, cell counts and bitmap read-back.

Top
~~~

The top holds the AXI4-Lite slave on ``axi_clk``, the top registers, and the register
hub. The hub bridges to a register bus on ``clk``. This is a synchronous 2:1 crossing
with no synchronizers, which relies on the two clocks' fixed phase and the 20 ps pin
constraint. The hub decodes the address (top at 0x0000, slice s at 0x1000 x (s + 1), the
distributor at 0x5000) and reaches each partition through one bus station in each
direction. A request station holds 46 bits (``reg_req`` and 45 bits of write flag,
address and write data) and an acknowledgement station 33 bits (``reg_ack`` and the read
data). Every partition answers exactly 3 cycles after the request at its port, so an
access takes 5 ``clk`` cycles from the hub and back. The stations take their partition's
reset, so a core reset clears them. Only one transfer is open at a time, so the five
acknowledgements are merged by an AND-OR. The top also holds the reset synchronizers and
reset stations, the buffering of ``scan_en`` and ``test_mode``, and the buffers of the
line and plane ports. The slices and the distributor are joined directly, since they sit
12 um apart.

Fixed latencies
~~~~~~~~~~~~~~~

=====================================================================  =====  =====
Path                                                                   Edges  Bound
=====================================================================  =====  =====
cell, slice output register to link output register                    5      8
backlog, status pin to the slice's backlog register                    3      4
=====================================================================  =====  =====

The cell path runs from the slice output register through the distributor input register,
the FIFO writes of beat 0 and beat 1, and the FIFO read to the link output register, with
the FIFO empty and credit in hand. The backlog path runs from the status pin through the
plane bitmap register and the ``slice<s>_backlog`` register to the slice's port register,
which select reads. The testbench may not look inside the design, so a top-level
simulation of our own probes these registers and measures both.


Memories
--------

===========  =====================  =====  ===============  ================================
Level        Macro                  Count  Size (um)        Use
===========  =====================  =====  ===============  ================================
slice        ``fakeram_256x128``    8      16.72 x 84.0     cell buffer
slice        ``fakeram7_256x34``    2      8.93 x 42.0      link memory and free list
distributor  ``fakeram7_64x256``    8      33.25 x 46.8     plane FIFOs
===========  =====================  =====  ===============  ================================

That is 4 x 10 + 8 = 48 macros. Every macro has its pins on the left edge on M4 and blocks
M1 to M4 only. Each ships a single timing view, so sign-off derates them by 10%, and the
figures that depend on them are estimates. ``fakeram7_64x256`` ships no model, so the
project has its own in rtl/models. Every macro is single-port and read-first, and its
read data is valid only in the cycle after the read. Each macro's clock is gated by its
chip enable (see Scan and clock gating), so after a cycle without access its read data
holds the last word read, where an ungated model makes it unknown. The RTL uses read data
only in the cycle after its read, so this is not seen at the ports. In test mode every
chip enable is held low, so the memories keep their contents and drive no unknown value
during scan.

Cell buffer depth
~~~~~~~~~~~~~~~~~

``CELL_DEPTH`` is 512. The depth scales the cell SRAMs as depth / 64 and the link SRAMs as
depth / 256, and the RTL derives every pointer and length width from it. 512 is the only
depth that fits the plan:

* At 256 there is a single link bank. Its one read and one write slot per two cycles are
  taken by the chase and the enqueue links, which leaves no slot for the free list.
* At 1,024 a pointer takes 10 bits and a successor word 10 + 24 = 34 bits, which leaves no
  room in a 34-bit word. A length would need 11 bits, and a 10-bit length would wrap at
  1,024 and hide a full queue. The slice would also be about 530 um long.
* At 512 we have 48 macros, two link banks with spare slots for the free list, and a
  slice that fits the die.

Throughput does not depend on the depth under the full-load definition below. Any other
depth is an architecture change and goes through review again. The first synthesis gave
a slice of 29,607 cells, above the estimate of 22,000, and at 512 cells it still fits the
die (see Die and partition sizes).


Protocol models
---------------

Two small Murphi models, one of the slice's buffer-manager pipeline cycle by cycle and one
of the frame and credit protocol between slices, distributor and planes with core resets,
run under ``make model`` outside CI. Their checks, the decisions their writers had to
take, what they leave out, their results and the eight counterexamples with the testbench
case of each are in doc/model_checking.rst. The rules that they check, among them the
credit rule after a core reset that the second model changed, are stated in this
document and in the interface document.


Floorplan
---------

The floorplan follows the data flow from west to east: line-side pins, the four slices,
the distributor, and the plane-side pins.

Die and partition sizes
~~~~~~~~~~~~~~~~~~~~~~~

The plan counted area from flops and SRAM inputs rather than from a flat area per cell,
and the sizes script takes the cell and macro areas of the synthesized netlists. The
figures below are those of the netlists behind the layouts of 1968855, against the plan's
first estimates. Both partitions start at 52% utilization.

=====================  ==============  ==============  ===============  ===============
Item                   Slice, plan     Slice           Distributor,     Distributor
                                                       plan
=====================  ==============  ==============  ===============  ===============
cells                  22,000          29,556          19,000           20,443
flops                  about 7,800     10,148                           6,754
cell area (um2)        4,500           5,339           about 4,500      3,538
macro area (um2)       11,990          11,986          12,450           12,449
utilization            52%             52%             52%              52%
core (um)              360 x 88        376.3 x 88.6    88 x 388         78.2 x 393.1
outline (um)                           377.3 x 89.7                     79.3 x 394.4
=====================  ==============  ==============  ===============  ===============

The die is sized by one equation. The slices are stacked with a core h high and A_s / h
wide, and the distributor is as tall as the stack. With channels c, a north strip, a south
strip, a west strip and an east region, and each partition's core margins,

* H = 4h + 3c + north + south,
* W = west + A_s / h + c + A_d / (4h + 3c) + east,
* W = 1.3 H.

The sizes script solves it for h and rounds every edge to the row, site and pin grids,
which gives these figures (build/flow/sizes.tcl):

==================  ===================================
Item                Size (um)
==================  ===================================
die                 546.432 x 420.288 (229,659 um2)
slice               377.280 x 89.664
distributor         79.296 x 394.368
channel             11.904
north strip         19.968
south strip         5.952
west strip          5.952
east region         72.000
==================  ===================================

The slice core is 88.6 um high, above the 84 um of the cell SRAMs, because the 1.3 : 1
outline sets it. A lower slice would be longer, and the die wider than 1.3 times its
height.

The synthesized distributor (3,538 um2 of cells) is smaller than the plan's estimate, so
52% gives it a core 78 um wide rather than the 88 um of the plan. Its first floorplan did
not route at that width, and for a while it was placed at 45%. The floorplan below routes
at 52%, and the track budget after it compares the three floorplans that were tried.

Placement
~~~~~~~~~

========================  ===================  ===================
Region                    x (um)               y (um)
========================  ===================  ===================
west strip                0 to 6.0             6.0 to 400.3
slice 0                   6.0 to 383.2         310.7 to 400.3
slice 1                   6.0 to 383.2         209.1 to 298.8
slice 2                   6.0 to 383.2         107.5 to 197.2
slice 3                   6.0 to 383.2         6.0 to 95.6
channel                   383.2 to 395.1       6.0 to 400.3
distributor               395.1 to 474.4       6.0 to 400.3
east region               474.4 to 546.4       6.0 to 400.3
north strip               0 to 546.4           400.3 to 420.3
south strip               0 to 546.4           0 to 6.0
keep-out                  491.8 to 546.4       168.1 to 252.3
========================  ===================  ===================

The west strip holds the line-side port buffers. The top's own logic (AXI slave, register
hub, top registers, reset synchronizers) sits in the north strip above the channel, with
the AXI pins on the north edge above it. The register bus, the reset stations and the
clock trunk run down the channel, whose rows get their taps from the floorplan script.
The east region holds only the plane-side buffers. M7 is vertical and is the top's only
layer over a partition, so the top cannot cross the distributor from east to west, and
nothing that a partition needs comes from the east region.

The keep-out is reserved for the fabric SerDes PLL. It is the middle fifth of the east
edge and a tenth of the die width deep. The floorplan script moves its west edge onto the
site grid and its north and south edges halfway up a row, so that no rail runs along an
edge, which makes it slightly larger than the bare fifth and tenth (84.2 um high and
54.7 um deep). It is a placement blockage and a routing blockage on M1 to M7, the rows
that cross it end at its west edge, and the top's M7 straps stop at its edge. It splits
the plane pins: planes 0 to 3 are above it and planes 4 to 7 below.

Inside a slice, the ingress sits on the west (50 um), then the macro band, then queue
control (queue table, select, buffer manager) and the frame builder on the east. The band
holds four face-to-face pairs of cell SRAMs (MY and R0), one pair for each quarter of a
cell. Each pair shares a channel of 14 um, which carries that quarter's write fan-out and
read mux, because narrower rows beside a macro get no taps. The two link SRAMs stand as
one stack at the east end of the band. Every macro sits on the south edge of the core,
which leaves about 4.5 um of rows above the band. Across the band only M6 runs
horizontally, about 1,300 tracks across 84 um, and about 512 bits cross it.

Inside the distributor, the eight FIFO macros stand in one column 3.39 um from the east
edge of the core, plane 0 at the north, in R0 so that their pins face west. The crossbar,
the link senders and the status receivers share the 41 um of rows west of the column,
with no regions or groups of their own, so the placer puts each plane's link and status
logic where its paths pull it. The strip of rows east of the column holds the last driver
of every plane link output, at its pin. Each plane's link and status pins stand on the
east edge over the height of its FIFO. The column blocks M1 to M4 there, so they are on
M6, each on the free track nearest its place and clear of the supply straps by the
wide-metal spacing. Only these 130 link bits and 32 status bits of each plane cross its
macro. A placement blockage 3 um deep in front of each pin face leaves room for the via
columns of its 521 pins. On the
west edge each slice's cell bus, frame signals and backlog face that slice's east pins at
the same heights, on M4 and M6 in turn, and the register bus, clock, reset and scan enter
facing the channel between slices 1 and 2.

Distributor track and repeater budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three kinds of cut decide whether the distributor routes. Across the column, each plane's
link and status bits cross its macro on M6. At mid-height (y = 197.2 um, 4.4 um inside
the FIFO of plane 4, which blocks only M1 to M4 there) every bus that reaches all eight
planes runs north to south. At
each FIFO's pin face, 521 signal pins leave on M4, with the 256 read data pins in a
12.2 um band at the foot of the macro and the 256 write data pins in a second band above
it.

The bits that must cross a cut are the nets of the placed design with terminals on both
sides of it. A track counts as free when no strap, via or macro obstruction comes within
the layer's spacing of it inside 5.4 um of the cut (one strap pitch). The spacing next to a
strap is the wide-metal spacing of 72 nm. A pair of M6 straps every 5.4 um then takes 13 of
the 84 M6 tracks, and a pair of M5 straps 10 of the 112 M5 tracks. Under every M5 strap
the grid stacks vias from each M2 rail up to M5, which takes 8 M3 tracks per strap pair
and every M4 track within 48 nm of a rail, about a third of them. The macros block M1 to
M4 over the whole column, so only the 2.6 um gaps between them carry M4 across it. The
last two columns give the global route of the same placement.

================  =======  ==========  =====  ======  =====  ======  ========  =========  ============  ============
Cut               Span     Bits        M3     M4      M5     M6      Free      Bits /     Global route  Global route
                  (um)                                               tracks    tracks     wires         share
================  =======  ==========  =====  ======  =====  ======  ========  =========  ============  ============
plane band, each  46.2 to  162         --     0 to 5  --     605 to  605 to    26 to 27%  142 to 163    23 to 26%
                  47.0                                       621     621
mid-height        78.3     1,639       1,178  --      1,482  --      2,660     62%        1,665         63%
pin face          46.8     681 to 682  --     638 to  --     611 to  1,251 to  54 to 55%  652 to 886    52 to 70%
                                              648            625     1,270
read band         12.2     299         --     168 to  --     151 to  321 to    89 to 93%  278 to 307    85 to 93%
                                              171            165     336
write band        12.2     298 to 300  --     165 to  --     152 to  319 to    89 to 93%  285 to 359    85 to 111%
                                              172            166     337
================  =======  ==========  =====  ======  =====  ======  ========  =========  ============  ============

A plane band is the span of that plane's east pins, and its 162 bits use about a quarter
of the free M6 tracks over the macro. At a pin face the bits are the 520 FIFO pins in use
and the plane's link and status bits that cross the macro at that height (43 in each
band). The global route counts its wires on the face line itself, where all 256 M4 tracks
of a band are still free, so its share can pass 100% of the tracks that run on past the
first strap pair, 1.3 um west of the face. On the face line it fills 67 to 87% of a band.

Mid-height carries more than the plan's 1,292 bits (four 259-bit slice buses and the two
halves of the backlog OR):

=============================  =====  ==========  ======  ======
Bits across mid-height         Plan   Column in   West    East
                                      the middle  column  column
=============================  =====  ==========  ======  ======
slice buses                    1,036  1,026       1,025   1,027
backlog                        256    684         673     252
register bus                   --     242         158     137
scan, reset and other control  --     76          68      223
total                          1,292  2,028       1,924   1,639
=============================  =====  ==========  ======  ======

In the first two floorplans each plane's bitmap registers stood in a strip beside its
FIFO. Synthesis had built the eight-way OR as an AND4 of the northern planes' bitmaps and
an AND5 that takes that result and the bitmaps of planes 4 to 7 one by one, so the
southern bitmaps crossed mid-height each on its own. In the east column nothing holds the
status receivers. The bitmap registers of planes 0 to 3 gather at y = 168 to 224 um and
those of planes 4 to 7 at y = 103 to 137 um, and the backlog takes 252 bits. The status
wires pay for it instead, with up to 245 um from a pin to its farthest bitmap register
(see the routes below).

The three floorplans at 52% compare as follows. The figures down to the wire length are
the global route of the placement stage, and the last two rows are the routing stage.

=======================================  ======================  ======================  ====================
Floorplan                                Column in the middle,   West column,            East column,
                                         pins west               pins east               pins west
=======================================  ======================  ======================  ====================
rows beside the column                   29 um west, 14 um east  44 um east              44 um west
nets across the column                   434 to 664 a slice      388 a slice band,       162 a plane band
                                         band, 489 at the        72 at the control pins
                                         control pins
mid-height, M3 beside the column         95%                     88%                     79%
mid-height, M5 beside the column         94%                     83%                     76%
mid-height, M5 over the column           54%                     21%                     9%
gcell edges short of tracks              202                     0                       0
tightest area (router's estimate)        182%                    142%                    121%
die above 100% (router's estimate)       43.6%                   55.0%                   28.4%
wire length                              1.13 m                  1.43 m                  0.87 m
global route after the clock tree        1,359 edges short       89 to 211 edges short   no overflow
detailed route                           not run                 136,222 markers, with   0 markers
                                                                 the overflow allowed
=======================================  ======================  ======================  ====================

The column in the middle failed because its read data, plane bitmaps and OR results
crossed the column on M6 to and from a crossbar region only 29 um wide, which also had to
carry the vertical buses (489 nets crossed in the 11.9 um band of the control pins alone).
The west column let only the pins cross, at about a third of the M6 tracks, but all 1,653
west pins then came out of the macros at their east faces, right beside the 521 pin wires
of each FIFO. The global route after the clock tree stayed short there (x = 32.5 to
33.6 um), with the pins on the pin band heights or kept off them, and detailed routing
with the overflow allowed rested at 136,222 markers. In the east column only 162 bits of a
plane cross each macro and come out at the die edge, where nothing else runs, while the
crossbar gets every row of the core and the slice pins enter those rows directly.

Repeater figures take the layer RC that the flow uses for its estimates and
``BUFx4_ASAP7_75t_R`` of the SS RVT library. A stage is the buffer's table delay into the
wire and the next buffer's input as one load, plus the wire's Elmore delay, repeated until
the input slew settles. The spacing minimizes delay per length with the slew at most
320 ps, and the longest unrepeated wire is the one that reaches that slew. The timer, given
four such buffers with 140 um of M5 between them as distributed RC, reports 128 ps a stage
against our 140 ps, so the figures are about 9% pessimistic.

=====  ==========  =========  ============  ===============  ===============
Layer  R (ohm/um)  C (fF/um)  Spacing (um)  Per 100 um (ps)  Unrepeated (um)
=====  ==========  =========  ============  ===============  ===============
M3     36.3        0.154      104           117              216
M4     20.3        0.189      130           109              252
M5     19.3        0.172      140           100              272
M6     11.9        0.176      180           88               330
=====  ==========  =========  ============  ===============  ===============

Each long route is checked against its cycle, or against the time that its port keeps
inside, at SS with the path lengths of the placement (the longest distance from a source
to a sink, on direct routes). The budget counts 35 ps of uncertainty, 5% late derate on
cells and wires, 92 ps from a register's clock to its first repeater, 41 ps of register
setup, and the SRAM's 218 ps read and 50 ps write setup with 10% derate. The SRAM figures
rest on its single timing view and are estimates.

===============================================================  =======  =====  ========  =========  ====  ============
Route                                                            Longest  Layer  BUFx4 on  BUFx4 for  Wire  Left for
                                                                 (um)            the path  the bus    (ps)  logic (ps)
===============================================================  =======  =====  ========  =========  ====  ============
slice bus, input register to the farthest FIFO write pin         390      M5     3         3,072      404   659 of 1,250
backlog, bitmap register to the farthest slice backlog register  239      M5     2         384        237   840 of 1,250
read data, FIFO pin to the link stage register                   69       M4     0         0          10    924 of 1,250
slice port, pin to the crossbar input register                   57       M6     0         0          64    360 of 500
plane link, link register to its pin                             118      M6     1         1,024      93    135 of 360
plane status, pin to the farthest bitmap register of its plane   245      M6     1         96         213   100 of 390
===============================================================  =======  =====  ========  =========  ====  ============

Every route fits. The slice bus keeps 659 ps for its two gate levels. The tightest are the
plane ports: the status decode keeps 100 ps of its 390 ps because the bitmap registers
stand far from their pins, and each link keeps 135 ps of its 360 ps. With the earlier
budgets of 420 and 375 ps (commit ede2fd4) the placement's worst setup paths were indeed
the status paths of plane 0 (+69.1 ps with ideal clocks), and after routing the worst was a
link output (``plane5_data[78]``, +32.3 ps). The repeaters come to
about 4,600 BUFx4 by this count, 2.6% of the rows' area.

The east column's figures come from the placement of the layout at 1968855, routed again
by the placement-stage global route (flow/groute.tcl at 3 threads) to get its guide file,
and from ``make distributor-budget`` of 9d5edbb on that run. Those of the west column are
its second pin placement, and those of the column in the middle its padded placement, both
counted by the same script at 41f6299. The run record of the distributor at 52% gives the
runs, their commands and the routing stage of each floorplan.

Plane link drivers at their pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The view writer times the wire from an output's last driver to its pin without its
resistance, so every output's last driver must stand at its pin. The clock-tree stage
puts it there and locks it, but with the FIFO column flush with the east core edge the
plane link drivers could stand no nearer than the column's west side, 33 um or more from
their pins. On the layouts of release 1.1 the distributor's view then gave those outputs
clock-to-output arcs up to 18.8 ps early at SS (``make port-timing``).

The column therefore stands back from the east core edge by a strip of rows for these
drivers. The floorplan gives each of the 1,040 link outputs a ``BUFx4f`` at its pin, in
the strip, and puts the drivers in a region over the strip. During global placement a
region that holds cells is closed to every other cell, so the placer leaves the strip to
the drivers, and the placement stage drops the region once the cells have their places.
The clock-tree stage takes each as its port's driver and locks it at its pin. Repair sizes
them for the port's load, and the wire across the column gets a repeater of its own on the
west side. The constraints give the plane link outputs 12 fF rather than the 4 fF of the
other outputs, since each driver now drives the top's wire to its first repeater: up to
60 um under the top's wire bound, at 0.189 fF/um on M4, and a buffer input. Sized for
4 fF, most drivers were ``BUFx2``, and the top's worst link wire took 33 ps more than in
release 1.1.

The strip holds two of the widest drivers in a row:

====================================================  ====================================
Item                                                  Value
====================================================  ====================================
pins of one plane over its FIFO                       162 over 46.8 um
pin pitch, against a row of 0.27 um                   0.289 um
drivers in one row                                    2
widest driver after repair                            0.972 um (``BUFx12f``)
placement padding, one site each side of a cell       0.108 um
tap at each end of a row                              0.108 um
rows end short of a macro by its halo                 1.0 um
strip, 1.0 + 2 x 0.108 + 2 x (0.972 + 0.108)          3.38 um, 3.39 um on the pin grid
====================================================  ====================================

The pins take only the free M6 tracks, so beside a supply strap three of them can fall in
one row, and a driver then stands one row, or at most two, from its pin (0.27 to 0.54 um).
The tap step puts a tap cell at each end of every row, so these short rows are tapped.
With one FIFO macro on a test floorplan it tapped every row beside the macro for strips of
1.6 um and more, and drew no rows at 1.3 um, so the 14 um of rows that the first plan asked
beside a macro (design review R7) is not needed for taps.

The crossbar loses 3.39 um of its 44 um, about 95 M3 tracks at mid-height, where the 1,639
bits then take about 64% of the free tracks instead of 62%. A strip of 2.3 um was tried as
well. Repair there sized three drivers up to ``BUFx12f``, the strip had no room for them,
and they stood 40 um from their pins.

Above the keep-out the top's pins of each plane stand north of the distributor's, by 20 to
25 um for plane 0 up to 43 to 48 um for plane 3, since the top packs planes 0 to 3 into the
168 um between the keep-out and the north edge. With each plane's status word at the south
end of its pins, as at the top, the status wires of planes 2 and 3 left the distributor
beside the keep-out's corner and climbed 35 to 48 um past plane 3's link wires, which take
the same corner. Planes 0 to 3 therefore put their status word at the north end of their
pins, ahead of the link, and planes 4 to 7 keep it at the south end, nearest the top's
status pins below the keep-out. A link's pins move 9.2 um south for it, and a status word
up to 37 um north, away from the bitmap registers (see Timing budgets).

Pins and buses
~~~~~~~~~~~~~~

===========  ==============================================================  ======
Edge         Pins                                                            Count
===========  ==============================================================  ======
west         ``line<s>_*``, slice 0 at the north                             1,036
east         ``plane<p>_*`` and ``plane<p>_status``, plane 0 at the north    1,296
north        ``s_axi_*``, ``axi_clk``, ``axi_rst_n``                         122
south        ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, scan            102
===========  ==============================================================  ======

The pin orders are in doc/integration.rst. Partition pins are on M4 and M6. The buses
between levels come to 4 x 389 + 8 x 162 = 2,852 bits (per slice 256 data, 3 beat flags,
frame start and go, and 128 backlog bits; per plane 130 link bits and a 32-bit status
word). Each bus is listed, with its route, layers, stations and repeaters, in the bus
table (doc/bus_table.rst), which must agree with the RTL and the routed database.

Layers
~~~~~~

The partitions route signals up to M6, and the top up to M7, with M7 its only layer over
the partitions. M8 and M9 carry power only.


Power
-----

Each partition has M1 rails, M5 and M6 straps, macro grids from the SRAMs' M4 pins up to
M5, and supply pins on M6. The top has M7 straps that land on the partition pins and an
M8 and M9 mesh fed from bumps. The bumps are 50 um apart on each rail, with 16 um pads,
and the source points sit on the M9 straps under each pad. The VDD columns stand on VDD
straps and the VSS columns halfway between them, in eight rows centred on the die.
``scripts/bump_sources.py`` writes three feed points on every strap under each pad into
``signoff/vervain_itm.bumps.toml``, which the top's drop analysis reads.

The partitions' abstracts give each M6 supply pin in pieces 5.4 um long, one M5 strap
pitch, over the same metal. The drop analysis at the top puts a block's current at the
middle of each of its pin shapes. With whole-width pins it sent each slice's 99 mA into
the one M7 strap pair over the slice's middle, where the partition's own grid spreads it
along the pin to every M7 crossing.

The top's rows in the channel between the slices and the distributor run from 384.4 to
394.3 um, 9.9 um long, and the grid's 5.4 um M5 pitch puts one strap pair inside them, at
389.1 to 389.4 um. The pairs on either side stop in the partitions' halos, so each end of
every channel row lay 4.7 to 5.0 um from its nearest strap and was fed from that side
only. A load at such an end draws its current through the M1 and M2 rails over the whole
distance, where a load between two straps of the 5.4 um pitch draws it through two rail
paths of at most 2.7 um in parallel, which is 1.35 um of rail: a 4.8 um end has 3.6 times
the rail resistance. In release 1.1 a ``BUFx12f`` of the clock tree at a channel row's west
end took the top's worst drop (0.87% in its release run). Each end of the channel rows
therefore gets a strap pair of its own, 0.3 um in from the end, as the grid's first pair
stands from the core edge. The three pairs then stand 4.4 and 4.7 um apart, under the
pitch, and no row end lies more than 0.5 um beyond a strap. The floorplan finds the
channel's rows between the slices' east edge and the distributor's west edge.

Static IR drop may be at most 3% of the supply on each rail. Since the drops of the two
levels add, the limit is split: 1.0% inside each partition and 2.0% in the top's grid. At
SS (0.63 V) that is 6.3 mV and 12.6 mV. The IR analysis adds the SRAMs' power at full
load:

=====================  ========  =====  =============
Macro                  Power     Count  Total
=====================  ========  =====  =============
``fakeram_256x128``    4 mW      32     128 mW
``fakeram7_256x34``    1.5 mW    8      12 mW
``fakeram7_64x256``    3 mW      8      24 mW
=====================  ========  =====  =============

That is 35 mW in each slice, 24 mW in the distributor, and 164 mW over the 48 macros.
SLVT cells stay under 25% of the cells at every level, checked by a script of our own.

SRAM clock power
~~~~~~~~~~~~~~~~

The macros' Liberty views charge 1.345 pJ on each edge of the clock pin, rising and
falling alike, with no condition on ``ce_in``. A macro that is clocked in every cycle
therefore draws 2.15 mW at 800 MHz at TT whether it is accessed or not, and the 48 macros
draw 103 mW. The other pins cost far less. The tables charge 0.013 pJ for each transition
of an address, control or write data pin, and the timer we sign off with books nothing
at all for the ``addr_in`` and ``wd_in`` buses. Each macro leaks 0.13 mW.

At the workload of release 1.0 the clock edges were most of the power that the timer
gives for each partition's own cells and macros (the fixed SRAM allowance above aside):

===========  ==============  =================  ======================================
Level        Timer's power   SRAM clock edges   Clock edges with the chip enable high
===========  ==============  =================  ======================================
slice        34.2 mW         21.5 mW            31% to 41% (cell), 38% (link)
distributor  40.1 mW         17.2 mW            76% (plane FIFOs)
===========  ==============  =================  ======================================

The share with the chip enable high is the duty of each macro's ``ce_in`` in the
workload's activity. We therefore gate each macro's clock with its chip enable (see Scan
and clock gating), which removes the edges of the idle cycles, about 13.6 mW in each slice
and 4.2 mW in the distributor, or 59 mW over the block. These figures rest on the SRAM
models and are estimates. ``make power-split`` gives the split of a level's power from
the inputs of its sign-off power check.

Behind the gate a macro's clock pin sees an edge only in a cycle with an access, so the
split counts as idle only the pin's edges beyond the accesses (the chip enable's duty
times the clock's rate), not (1 - duty) of them. In the workload of release 1.1 none of
the 165,638 edges at the 48 clock pins found its chip enable low (``make power-idle`` at
465e147), and the split books 0.00 mW of each level's SRAM clock power to idle edges
(Power and area after release 1.0, SRAM clock edges with the chip enable low).

We do not hold the address and write data still in idle cycles. The cell buffer drives
the same address and write data into both groups, so about half of its write data
toggles and 60% of its address toggles reach a macro with no access (``make power-idle``
counts them in the workload run). The timer charges nothing for those pins, though, and
the nets into them switch 0.35 mW in a slice and 0.08 mW in the distributor in idle
cycles, which would not pay for a gate on every bit of each group.


Timing budgets
--------------

=================================  ============  ==================================================
Interface                          Budget        Note
=================================  ============  ==================================================
line-side inputs                   0.56 ns in    segmentation block is adjacent
plane links                        0.625 ns out  SerDes at the die edge
plane status                       0.625 ns in   SerDes at the die edge
AXI4-Lite                          1.0 ns        of its 2.5 ns period, in and out
partition ports                    0.75 ns       outside the partition, 0.5 ns left inside
distributor plane links            0.36 ns       inside the distributor, 0.89 ns outside
distributor ``plane<p>_status``    0.39 ns       inside the distributor (written exception)
=================================  ============  ==================================================

Minimum delays at the top's ports are 0 ns, and those of the partition ports are derived
below. Every partition port is a register through at most a buffer, so a partition uses
at most 0.5 ns of its own for a port path. Between two partitions, the sending
partition's 0.5 ns and the receiving partition's 0.5 ns leave about 0.25 ns for the top's
wire, which holds because the slices and the distributor are 12 um apart. The same
budgets must hold in all four slice contexts.

On the plane side the top's wire runs from the distributor's east pins across the 72 um
east region and, for the planes beside the keep-out, around it. The budget check between
the levels measured up to 0.25 ns on a link and 0.226 ns on a status bit on the routed
tops, so the distributor keeps less than 0.5 ns there. Its link registers keep 0.36 ns
inside (0.89 ns outside), which leaves the top 1.25 − 0.625 − 0.36 = 0.265 ns. The status
exception gives the distributor 0.39 ns from its status port to the bitmap register, for
the decode of valid and segment onto the register enables. Its input delay is then
1.25 − 0.39 = 0.86 ns, of which 0.625 ns is outside the top, which leaves 0.235 ns for the
top's buffered wire. The check also counts the difference of the two levels' register
means, and the clock tree puts the distributor's after the top's by its aim at SS (given
with the clock below), so a status bit has about 255 ps of the top's wire and a link about
245 ps.

On the layouts of release 1.1 one status bit missed its share: ``plane2_status[16]`` took
269.8 ps at SS through five buffers along the keep-out's top edge. Its pin on the
distributor stood 37 um south of the top's, beside the corner where plane 3's wires turn
east, and the status bits of planes 2 and 3 took up to 270 and 245 ps, against 173 and
197 ps for planes 0 and 1. With the status words of planes 0 to 3 at the north end of
their pins (see Floorplan, Plane link drivers at their pins), the status bits of those
planes take at most 175 ps and ``plane2_status[16]`` 126 ps, on a top routed again on the
new distributor (``make budget-match``, run R4 of the run record on the plane link
drivers). The status decode pays for the longer wire inside, and the distributor still
meets its 0.39 ns (setup +26.6 ps at SS in sign-off), so the shares stay as they are.

Below the keep-out the status words already stand at the south end of their pins, nearest
the top's, and plane 4's still stand 29 um north of the top's. Its status bits took up to
184 ps on the top of release 1.1 and 224 to 241 ps on the two tops routed again, the worst
through a ``HB1xp67`` that the top's wire-length repair put on a 56 um run along the
keep-out's south edge, 0.1 ps inside its share. The top's repair, not the share, sets
that figure. The links of planes 0 to 3 moved 9.2 um south, and the worst link took
247 ps (``plane3_data[69]``), 12.3 ps inside its share, against 226 ps before.

The clock has 35 ps of setup and 8 ps of hold uncertainty, and 5% OCV on cells and nets.
Each partition builds its own clock tree. The top's trunk runs up the 12 um channel from
the ``clk`` pin on the south edge and balances each partition's pin arrival plus its
insertion delay at SS, allowing 30 ps between partitions. Delay buffers go in ahead of
each partition's clock pin until it is no longer early, and each of them then takes the
buffer size that brings the partition nearest its aim, within 3 ps at the clock-tree
stage. With whole ``BUFx4`` steps of about 30 ps a partition landed anywhere from 10 ps
early to 20 ps late, and the top's setup moved with the distributor's place.

The slices aim at the top registers' mean and the distributor at 20 ps after it. The
distributor's status inputs hold the top's least setup, because they are timed from the
top's mean register at the late derate to the distributor's pin at the early one, and the
two clock paths share nothing to credit. Its plane outputs give up what the status inputs
gain, and the shares of the top's wire above assume this aim. It is to be derived
again when the distributor's plane ports change. The means that the tree reaches are
given in the integration notes (section Clocks).

Sign-off reads clock slew at TT. A driver's edge there is about two thirds of its edge at
SS, but the wire's share of the slew is the same at both corners, and the top's leaves run
up to 47 um along the channel on M2 to M4. The tree builder sizes every leaf for the
tree's 60 ps at SS on an M5 estimate, which left the top's worst pin at 37.2 ps at TT in
release 1.1. The top's clock-tree stage therefore times each register leaf again with the
RC of M2 and M3 and raises its driver a size at a time until the leaf reads 45 ps at SS.
A leaf that a ``BUFx12f`` cannot bring there is split in two along its length. At TT a
leaf reads about 0.7 of that estimate once routed, so the aim keeps the top near 32 ps.

The hub's crossing between ``clk`` and ``axi_clk`` is repaired for hold at the clock-tree
stage with 12 ps more uncertainty than its constraint's 28 ps. Sign-off's extraction reads
the top's clock tree up to 10 ps later at FF than the flow's, and the two trees share no
buffer to credit.

Each SRAM clock pin gets a clock buffer of its own, placed beside the pin (outside the
3 um keep-out in front of a FIFO's pin face) and fed from the net above the nearest
ungated register leaf, so the SRAMs are clocked one buffer below the same branch as the
registers around them. Hung on a register leaf instead, an SRAM clock pin (25 fF) dragged
that leaf's wire to the macro, and one distributor leaf had 69.6 ps of slew at TT. The
clock report of each partition lists every SRAM clock pin's arrival against the register
mean.

The paths to watch are the 128-way select, the queue table's 128:1 reads, the link-memory
hop (SRAM clock-to-out of 218 ps, then the bank mux, then the address setup), and the
crossbar's vertical wires in the distributor.

Repair margins
~~~~~~~~~~~~~~

The flow's timing repair aims past the sign-off's bars by these margins, on top of the
uncertainties above, which stay in every mode:

===========================  =====================  =====================  ===============
Stage                        Setup                  Hold, partitions       Hold, top
===========================  =====================  =====================  ===============
clock tree, global route     10 ps                  12 ps                  4 ps
detailed route, ECO          5 ps                   8 ps                   4 ps
===========================  =====================  =====================  ===============

The partitions' hold margin covers what flat timing across the levels reads worse than a
partition alone, 4 to 6 ps, and the difference between the placed estimate and the routed
wires before routing. The top times the partitions by their views, which match the
layouts within 2.4 ps on every arc that the top's hold depends on. At 12 ps the top padded
plane status inputs that already met the distributor's hold, past their share of the setup
budget. Every hold repair stops at its margin. The ECO also swaps SLVT cells back to a
slower flavour wherever setup keeps 20 ps.

Minimum port delays
~~~~~~~~~~~~~~~~~~~

A partition's minimum input delay says how early the data on a port can change, counted
from the mean clock arrival at the partition's own registers. We take it from the side
that launches the data: the launching level's clock-to-pin, counted from the mean of its
own registers, plus the shortest path across the top, less the skew that the top's clock
tree allows between two levels. The top's tree balances each partition's register mean
against the top's own and allows 30 ps between partitions at SS. We allow the same 30 ps
at FF, where hold binds, and round the result down to 5 ps. For example, a slice's cell
data leaves its pins at least 47.6 ps after the slice's mean at FF and runs straight
across the 12 um channel. It therefore reaches the distributor no earlier than 17.6 ps
after the distributor's mean, and the distributor's minimum input delay on those pins is
15 ps.

A minimum output delay is the mirror. The sending partition must hold its output until
the receiver's minimum, less the path between them, plus the 30 ps of skew. Its own hold
check adds its 8 ps of hold uncertainty to that, so its minimum output delay is the
negative of (receiving minimum − path + 30 − 8) ps. Where the top receives an output, at
its own registers or at a top port whose minimum is 0, the receiving minimum is 0.

The figures are those of flat timing of the routed levels of 4da737d at FF (``make
flat-timing`` with the flow of f91ae2d, which writes them to ``flat_budgets.rpt``). The
registers' means there lie at 373.6 ps for the top, 371.1 ps for the distributor and
383.0 to 398.0 ps for the slices, so no two levels are more than 26.9 ps apart. Data from
a top port starts 12.2 ps before the top's mean, because the top's minimum of 0 counts
from its reference register's early arrival. Where the sending partition's own timing
reads less clock-to-pin than flat timing, the lower figure is taken, so that the sender's
present layout meets its new minimum output delay. This is the case for the slice's cell
outputs: ``make port-hold`` (flow of ac50eb2, constraints of f79cf1a) on the same routed
slice meets hold on ``cell_data`` by 39.6 ps, which is 47.6 ps of clock-to-pin with the
uncertainty. The FF timing views of the same layouts give 2 to 20 ps more clock-to-pin
than flat timing (71.8 ps for the slice's cell data, from its early arc less the mean
insertion of 239.8 ps in its clock report), because they start at the partition's clock
pin and leave out the variation on the top's own tree.

===========  ===========================  ==============  ============  ========  =======
Level        Inputs                       Launched by     Clock-to-pin  Top path  Minimum
===========  ===========================  ==============  ============  ========  =======
slice        ``in_valid``, ``in_first``,  top line ports  −12.2         12.0      −35
             ``in_data``
slice        ``scan_in``                  top scan ports  −12.2         15.0      −30
slice        ``backlog``                  distributor     29.3          0         −5
slice        ``frame_go``                 distributor     35.7          0         5
slice        ``frame_start``              distributor     44.1          0         10
slice        ``reg_req``, ``reg_write``,  top stations    14.0          7.3       −10
             ``reg_addr``, ``reg_wdata``
slice        ``rst_n``                    top station     15.7          14.8      0
distributor  ``slice<s>_data``            slice           47.6          0         15
distributor  ``slice<s>_first``           slice           56.0          0         25
distributor  ``slice<s>_valid``           slice           34.6          0         0
distributor  ``plane<p>_status``          top ports       −12.2         14.3      0 (−30)
distributor  ``reg_req``, ``reg_write``,  top stations    12.7          11.5      −10
             ``reg_addr``, ``reg_wdata``
distributor  ``rst_n``                    top station     17.4          18.0      5
distributor  ``scan_in``                  top scan ports  −12.2         75.4      30
===========  ===========================  ==============  ============  ========  =======

===========  ===============================  ===========  =========  ========  =======
Level        Outputs                          Received by  Receiving  Top path  Minimum
===========  ===============================  ===========  =========  ========  =======
slice        ``cell_data``                    distributor  15         0         −37
slice        ``cell_first``                   distributor  25         0         −47
slice        ``cell_valid``                   distributor  0          0         −22
slice        ``reg_ack``                      top          0          0.2       −25
slice        ``reg_rdata``                    top          0          8.0       −15
slice        ``in_ready``                     top port     0          24.8      0
slice        ``scan_out``                     top ports    0          25.3      0
distributor  ``slice<s>_backlog``             slice        −5         0         −17
distributor  ``slice<s>_frame_go``            slice        5          0         −27
distributor  ``slice<s>_frame_start``         slice        10         0         −32
distributor  ``plane<p>_valid``, ``_first``,  top ports    0          28.2      5
             ``_data``
distributor  ``reg_ack``, ``reg_rdata``       top          0          0.4       −25
distributor  ``scan_out``                     top ports    0          101.5     75
===========  ===============================  ===========  =========  ========  =======

All figures are in ps. Ports not listed keep a minimum of 0: ``scan_en`` and ``test_mode``,
which case analysis holds, and the pad flags, which the distributor does not read. The
minimums stand in each partition's ports file (``constraints/itm_slice.ports.sdc`` and
``constraints/itm_distributor.ports.sdc``, read in both modes) and in its sign-off port
budgets.

The line side, the scan inputs and the register bus start at the top, whose ports count
from the top's mean and whose stations sit close to the partitions, so their minimums
are negative and the partitions pad these paths themselves. The status inputs would need −30 ps
as well, but the distributor has only 0.39 ns inside for them. At −30 ps its clock-tree
stage left 32 bitmap registers 8 ps short of hold, so the status ports keep 0 and the
top's own hold repair pads the difference in its east region, where the status wires
have 0.235 ns.

Flat timing across the levels, with every partition routed in place, is what shows that
the budgets hold. ``make flat-timing-check`` reads its report and fails if any boundary,
any pair of levels or any path misses setup or hold at SS or FF. It prints the worst hold
at FF from each level to each other one.


Scan and clock gating
---------------------

Scan is full muxed-D scan with the ASAP7 SDFH flops. SDFH has only an inverting output, so
every chain inverts once per flop. Chains are cut per partition and per clock domain at
about 1,000 flops. A slice has 10,148 flops and the distributor about 6,800 at synthesis,
which gives these counts:

===========  ======  ====================================
Level        Chains  ``scan_in`` bits at the top
===========  ======  ====================================
slice s      10      10s to 10s + 9, for each instance
distributor  7       40 to 46
top          2       47 on ``clk``, 48 on ``axi_clk``
total        49
===========  ======  ====================================

The RTL ties ``scan_out`` to 0 and takes its chain counts from ``itm_pkg``. The flow
stitches the chains by location after global placement, with the chain count taken from
the width of each level's ``scan_in`` port, and puts buffers at the scan ports. A
synchronizer's first stage, which samples a raw reset pin, is put at the start of a chain,
so that no chain ends on it. The partitions' chains reach the top's scan ports through
buffers only.

Once the clock tree is built, the flow orders the chains again so that neighbours share
as much of the tree as they can (flow/scan_restitch.tcl). It walks all flops of a clock
domain by location, adding 10 um to a step for each level of the tree that the two flops
do not share, and cuts the walk into the same chains, each with its own ports and number
of flops. The chains' flop sets change, their lengths and inversions do not.

Hold on a scan link
~~~~~~~~~~~~~~~~~~~

A scan link is a flop's QN straight into its neighbour's SI. At FF it holds without a
delay cell when

   clock-to-QN  >=  SI hold  +  8 ps uncertainty  +  repair margin  +  skew

with the skew taken after common-path credit, so with the 5% derate on the part of the
clock path that the two flops do not share. These are the figures of the 1.0 slice in
shift mode at FF, on its sign-off parasitics:

=============================================  =======================================
Term                                           Value
=============================================  =======================================
clock-to-QN of the launching SDFHx1            36 to 48 ps
SI hold time                                   6 to 9 ps
hold uncertainty, every mode                   8 ps
repair margin                                  12 ps before routing, 8 ps after
skew, neighbours on one clock leaf             under 1 ps
skew, neighbours behind different gates        24 to 35 ps, mostly derate
=============================================  =======================================

Neighbours on one leaf meet hold with 10 ps or more to spare. Across two of the queue
table's gates the link needs up to 35 ps more, which took two delay cells a link in 1.0,
when the chains were stitched before the tree existed (8,445 delay cells in a slice). The
repair margin covers what flat timing across the levels reads worse than a partition
alone, so it stays in every mode.

Clock gates are ICGs behind the ``clock_gate`` wrapper, one per queue-table entry (for
length, tail and head), per FIFO and per counter bank, with ``scan_en`` on the test
enable. ``test_mode`` is used only to hold the SRAM chip enables low.

Each SRAM wrapper also holds a gate in front of its macro's clock pin, which makes 10 in
each slice and 8 in the distributor, 48 in all. The enable is the macro's chip enable, so
the macro sees a clock edge only in a cycle with an access. The write enable needs no part
in it, because a macro never writes with its chip enable low (the cell buffer and the link
memory drive the write enable from the cycle parity, so it is often high in idle
cycles). The reason for these gates is the macros' clock-pin energy (see SRAM clock power).

The test enable of these gates is ``scan_en`` as well. In shift the macros are then
clocked with their chip enables held low, so they keep their contents, and their pins are
timed in the shift mode like every other clock pin. In capture ``scan_en`` is low and the
chip enable keeps the gate closed, so the read data into the scan flops holds still. A test
enable tied low would stop the macros' clocks for the whole of test mode and leave their
pins without a clock in the shift mode's timing.



Spare cells
-----------

From release 1.2 every level carries spare cells, so that a later fix can change the logic
in metal alone and leave every base layer as it is. The spares come in groups of 16 cells
(1.69 um2) in two neighbouring rows, the flops, NANDs, NORs and inverters side by side in
one and the rest in the other, each row of a group at most about 3.5 um long. In the
distributor two free sites separate the cells, since each keeps the one free site of the
distributor's placement padding. In one row of 16 (6.26 um, 7.88 um in the distributor) a
group found room in only 10 places of the routed distributor. A group holds what a small
fix most often needs:

=========  ========================  =====  ===========
Kind       Cell                      Count  Inputs tied
=========  ========================  =====  ===========
``flop``   ``SDFHx1``                2      low
``nand``   ``NAND2xp5``              2      high
``nor``    ``NOR2xp33``              2      low
``inv``    ``INVx1``                 2      high
``mux``    ``AO22x1``                1      high
``xor``    ``XOR2xp5``               1      low
``aoi``    ``AOI21xp5``              1      low
``oai``    ``OAI21xp5``              1      high
``buf``    ``BUFx2``                 2      low
``tiehi``  ``TIEHIx1``               1
``tielo``  ``TIELOx1``               1
=========  ========================  =====  ===========

The flops are SDFH because the design is full scan and a register that a fix adds must be
able to join a chain. ASAP7 has no scan flop with a reset, and every register of the
design resets synchronously through its D logic, so the group's NAND, NOR, AOI and OAI
build a fix's reset term. The kit has no 2-to-1 mux either: the AO22 with one of the
group's inverters on the select makes one. The buffers serve as repeaters or as hold delay
on a new wire. Every spare is RVT and of the smallest drive, which keeps the group short
and adds nothing to the SLVT share.

Amount and place
~~~~~~~~~~~~~~~~

Each level gets about 1% of its cells after routing, counted on release 1.1 (``make
routed-cells``). The group counts are minimums, because the grid below adds groups a whole
row or column at a time. The figures on the right are those of the grid on 1.1's legal
placements; the routed levels of 1.2 carry those of the spares' table.

===================  ===================  ==========  =====================
Level                Cells after routing  Groups, at  Groups on 1.1's
                     in 1.1               least       placement (cells)
===================  ===================  ==========  =====================
``itm_slice``        37,878               24          26 (416, 1.1%)
``itm_distributor``  32,514               20          24 (384, 1.2%)
``vervain_itm``      8,969 own            6           6 (96, 1.1%)
===================  ===================  ==========  =====================

The groups stand on a regular square grid laid over the core from its south-west corner.
flow/spares.tcl first takes the free stretches of every row by query: a row minus every
macro with its halo, every fixed cell (taps and end caps, locked port drivers), every
placement blockage and every routing blockage on M1 or M2, and then every placed cell, widened by the placement padding that it and a spare keep. It also leaves out a zone 8 um
deep in front of every pin face of a block (an SRAM, or a partition at the top), which
reaches 8 um past the block's ends so that it also covers the rows between two stacked
macros. The wires into those pins are the most crowded of each level: the distributor's
write and read bands reach 85 to 111% of their tracks in the global route (Distributor
track and repeater budget), and each SRAM pair of the slice shares its 14 um channel with
its quarter's write fan-out and read mux. A group also needs free rows 4 um above and
below it, so no group stands in a strip of rows narrower than 8 um. The 4.5 um of rows
between the slice's macro band and its core edge hold about 1,600 cells that drive the
wires across the band, whose via stacks crowd M5 and M6. With 17 groups there, the slice's
router was left with 40 to 170 markers after 25 minutes (runs/spare_cells.rst). A grid
cell gets one group when it holds a free stretch long enough in two neighbouring rows at
the same place, clear of the groups already placed, with a tap in each row
within 20 um of the group's middle (sign-off allows 30 um). The group goes to the place
nearest the cell's centre. The pitch starts at twice the one that would give the group
count on an empty core and shrinks by 2% until enough cells have room.

The keep-out is a placement blockage and a routing blockage on M1 to M7, so no group can
stand in it. For the same reason no group stands on a macro or in its halo. In the slices
(pitch 27.7 um) the 26 groups stand in the ingress rows and in queue control, because the SRAM channels lie wholly within 8 um of a pin face and the rows above the
band are too narrow. A fix inside the band takes its spares from one end of it. In the
distributor (pitch 32.9 um) they stand in two columns in the crossbar rows, 12 groups
each, all at least 8 um west of the FIFO pin faces. At the top (pitch 266 um) four groups
stand in the middle of the channels between the slices, two of them at the channels' east
ends, and two in the east region above and below the keep-out. The channel beside the
distributor lies within 8 um of the slices' east pins or of the distributor's west pins
over its whole width, so it takes none. Nothing in the script names a coordinate, so it
follows any change of the floorplan.

The script runs at the start of the finish stage, on the routed level after its timing
ECO and before fill, so every cell of the level stands where it would without spares and
only the groups and their tie nets are new. The placed cells are locked while the groups
go in, and the router then wires the tie nets incrementally. The scan stitch has long run,
so no chain holds a spare flop, and the clock tree never sees one. We first placed the
groups at the placement stage, before and then after legal placement. Before it, they
moved 465 of the slice's cells and its setup at SS fell from +31.1 to +24.5 ps. After it,
no placed cell moved, but the clock-tree stage put its buffers elsewhere, and repair and
routing took another course: the distributor's setup at SS fell to +12.3 ps and a slice
clock leaf grew from 68 to 91 um, over the clock slew limit (runs/spare_cells.rst). The
spare instances and their tie nets are marked dont-touch, so that no later repair sizes
or removes them.

Ties and names
~~~~~~~~~~~~~~

Each group has its own TIEHI and TIELO, and every spare input goes to one of them as the
table above gives, which is at most 19 pins on a net a few microns long. Outputs are left
open. No tie net leaves its group, so a fix that takes one spare cuts only that cell's
input wires.

Spare instances are named ``spare_<group>_<kind><n>`` (``spare_7_nand1`` is the second
NAND of group 7), and the tie nets ``spare_<group>_high`` and ``spare_<group>_low``.
Groups are numbered along the grid rows from the south-west. A fix's sign-off
configuration can then exempt them with ``except = ["spare*"]`` in its ``[frozen]`` table.
The spares' table (doc/spare_cells.rst, written by ``make spare-table`` from the routed
layouts) gives each spare's level, group, kind, cell and place, and each group's nearest
ungated clock leaf.

Spare flops
~~~~~~~~~~~

A spare flop has CLK, D, SE and SI on its group's TIELO. It is never clocked, so the clock
tree neither sees nor drives it, and the tree's load, slew and skew are those of the
functional registers alone. A fix that uses one joins its CLK in metal to the nearest
ungated leaf net of the tree, one whose clock comes from the port through buffers and
inverters alone. A gated leaf clocks the register only in the cycles in which its gate is
open, so a fix may take one only when its own enable implies that gate's enable. About two
thirds of the slice's flops and half of the distributor's are gated (queue-table entries,
plane links, counter banks), and the nearest flop to a group is often one of them. The
spares' table gives each group's nearest ungated leaf and its distance, which is the reach
that counts. On the layouts of runs/spare_cells.rst it is at most 23.4 um in the slice and
15.6 um in the distributor. At the top the two groups at the east ends of the channels
between the slices are 6.6 and 10.6 um from one, and the other four 149 to 255 um, so
those are meant for gates and buffers. One more clock pin (0.5 fF) on a leaf moves its
slew and skew a little, which the fix's own timing run judges. Reset is built into D from
the group's gates, since the design has no asynchronous reset beyond the top's
synchronizers.

For scan, the fix joins SE to the nearest ``scan_en`` net and splices the flop into the
nearest chain by cutting one link: the QN of the flop before goes to the spare's SI, and
the spare's QN to the next flop's SI. The chain is then one flop longer and inverts once
more, and the scan-shift simulation and the integration notes' chain table must be written
again for it. The floorplan and scan check leaves a spare flop out of its chain rule only
while the flop's CLK is still on its own group's tie net, so a spare flop that a fix
clocks and leaves off the chains fails it.

Checks with spares
~~~~~~~~~~~~~~~~~~

We put 29 groups into a copy of the routed 1.1 slice (its ECO database, the tie nets
routed incrementally, then the finish stage, whose router check found 0 markers) and ran
sign-off's affected checks on it in one run at 4 cores, which took 8 minutes 48 s. Each
check passed with no new entry in the slice's sign-off configuration, neither
``[[allow]]`` nor ``[[inserted]]``:

==============  =======  ===============================================================
Check           Time     What it did with the spares
==============  =======  ===============================================================
structure       28 s     an open output is no net and the tie nets are driven, so
                         nothing is unread, undriven or constant
equiv           69 s     the 58 spare flops drive nothing, so no compared cone holds
                         one: 10,158 registers, the 10,148 flops and 10 SRAMs
rtl             138 s    as equiv
placement       126 s    legal, and no cell is more than 12.4 um from a tap
lvs             156 s    the tie nets are wired like any other net, 0 opens and shorts
electrical      205 s    the tie nets meet every slew and capacitance limit
constrained     517 s    a clock pin on a constant is not a register without a clock,
                         so none is reported unclocked
clocks          517 s    the tree counts 10,158 clock pins, none of them spare
==============  =======  ===============================================================

The project's own checks need a rule each. The floorplan and scan check (``make floorplan-
check``) requires every SDFH flop to be on a chain, so it leaves out a spare flop whose
CLK is on its group's tie net, and counts such flops in its line. The cells-by-origin
table (``make routed-cells``) gets a row for spares. The scan-shift simulation walks the
chains from their ports and does not meet a spare flop. Setup, hold, clock slew and power
are judged on the whole flow with spares at every level. The spares only leak, at most 1.7
nW a group at TT by the kit's Liberty, so their own share of the power is below 0.001 mW.
Since they go in after the timing ECO, they move no cell and cost no timing. The whole flow with spares at every level, and sign-off's checks on it, are in
runs/spare_cells.rst.

Verification
------------

The interface document and the reference model state the behaviour that the RTL and the
testbench are held to. The reference model (model/itm_model.py) is a cell-level Python
model of one subsystem. It keeps the queues, applies the select rule, builds frames with
pads, numbers them, rotates the slices over the planes, keeps each plane's FIFO, credit
and ``frame_go`` with the owed slice, and gives the plane-link cells in order with their
headers. Its tests (``make model-test``) check per-queue order, pads and n, the select rule
on small cases, the rotation of slot k to plane k, a credit stall, the requests of the
1,024-cycle silent period, the credit reload across a core reset, the shares of busy
slices behind a plane that limits the frames, and the full-queue bound below.

Each partition and the top's register path have unit testbenches of their own:

=======================  ===================================  ===============================================
Target                   Testbench                            Scope
=======================  ===================================  ===============================================
``select-unit``          tests/unit/queue_select_tb.sv,       select rule, slice registers
                         tests/unit/slice_regs_tb.sv
``slice-unit``           tests/unit/itm_slice_tb.sv           the slice alone: traffic, rules (a) to (c),
                                                              descriptors, 512-cell fill, orphans, registers
``distributor-unit``     tests/unit/itm_distributor_tb.sv     rotation, FIFOs, latency, backlog, the credit
                                                              rule with two resets, registers, frames
                                                              shared behind a limiting plane
``top-unit``             tests/unit/vervain_itm_regs_tb.sv    register path and resets, with stand-in
                                                              partitions and with the real distributor
=======================  ===================================  ===============================================

The self-checking top-level testbench (tb/, ``make bench``) is written from the interface
document by someone other than the RTL's author. Its runs are:

=================  =================================================================
Run                Purpose
=================  =================================================================
``workload``       full load, measures cells per kcycle per slice and gives activity
``spread128``      traffic over all 128 ports, records its figure
``light``          light load, frames with pads
``backlog``        select with backlog bits set
``credit``         credit stall and resume
``core_reset``     core reset alone in mid-traffic, access in the first cycle after
``axi_reset``      AXI reset alone in mid-access, access in the first cycle after
``regs``           every register through AXI, DECERR and SLVERR
``orphan``         orphan beats on the line
``bad_status``     credit returns that saturate the counter
``one_per_frame``  one cell per queue per frame, back-to-back grants of one queue
``fill512``        all 512 cells of one slice in one queue
=================  =================================================================

A top-level simulation of our own (``make latency``) measures the two fixed latencies.
The Murphi models run under ``make model``, outside CI. A scan shift simulation runs
through every chain of each level (``make scan-shift`` and ``make scan-shift-top``), and a
four-state simulation checks that no control output is unknown after reset (``make
x-after-reset``). Flat timing of the routed levels is checked by ``make flat-timing-check``.


Full load
---------

Every plane slot carries exactly what was granted, so a pad is a plane slot lost for good,
and a slice runs at line rate only if it finds a full queue at every grant. Full load is
therefore defined as every line offered one cell every two cycles, in trains of 1 to 24
cells, to at most 32 destination ports per slice.

Under this definition line rate holds at any depth above 224. With 32 ports in use, a
slice that holds more than 7 x 32 = 224 cells must have a queue with 8 or more, so every
grant finds a full queue and sends 8 cells. A slice that falls behind its input holds
more cells with every padded frame, so it soon passes 224 cells, and from then on it
sends as many cells as arrive. The reference model checks the bound directly and runs trains over 32 ports
at line rate with 256 and 512 cells.

The ``workload`` run measures the figure in steady state, after a warm-up. The links send
nothing until their first credit request has been answered, more than 1,024 cycles after
reset (see the credit rule in doc/interface.rst), so every slice holds well over 224 cells
before the first cell leaves. Random trains alone would take more
than 40,000 cycles to build that backlog, which is too long for a bench run.

Traffic spread over all 128 ports is different. It can leave a 7-cell remainder in every
queue, which is 896 cells, more than the buffer holds. A slice in that state sends padded
frames and falls below line rate. With 9-cell trains over 128 ports, for example, the
reference model gives about 85% of line rate with a 256-cell buffer. With 512 cells, the
same model's trains of 9 and 15 cells to successive ports stay at or near line rate,
because a port is revisited before its remainder has aged out. The ``spread128`` run
measures this case on the design and records its figure, with the 896-cell remainder as
the cause of any shortfall. It is not held to the line-rate target. It starts from the same
warm-up, so its trains meet a full buffer, and it measured 500 cells per 1,000 cycles, line
rate (bench run ``test=spread128``).
