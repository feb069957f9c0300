Vervain-ITM integration notes
=============================

Vervain-ITM (``vervain_itm``) is one fabric ingress subsystem, and the chip places four
of them. Each is a 553.5 x 425.7 um block (from the first synthesis and floorplan run,
see the specification's floorplan) with its line-side ports on the west edge, its plane links on the east edge,
its AXI4-Lite register port on the north edge, and clock, reset and scan on the south
edge. This note lists what the chip must provide and what it gets. The port behaviour is
specified in doc/interface.rst.


Clocks
------

===========  ========  ==========================================================
Pin          Period    Requirement
===========  ========  ==========================================================
``clk``      1.25 ns   core clock, 800 MHz in func, 10 ns in scan shift
``axi_clk``  2.50 ns   ``clk`` divided by two, 10 ns in scan shift
===========  ========  ==========================================================

``clk`` and ``axi_clk`` must come from one clock generator, with every rising edge of
``axi_clk`` on a rising edge of ``clk``. The block times them as synchronous clocks and
crosses between them with no synchronizers. The chip must deliver the two clocks to the
block's pins within 20 ps of each other, at every corner. The block's constraints add
this 20 ps to the uncertainty between the two clocks (55 ps setup, 28 ps hold). A larger
skew at the pins breaks the hold margin of the register hub's crossing.

Both clocks must run while a reset is asserted, because every register resets
synchronously.


Resets
------

``rst_n`` (core) and ``axi_rst_n`` (AXI) are active low and may be asserted and released
at any time, together or alone. Each is synchronized inside the block by two flops, and
the core reset then passes three reset stations to each partition. Both must be asserted
at power-up, with both clocks running.

==============  ==================  ===========================================================
Reset           Least low time      Reason
==============  ==================  ===========================================================
``rst_n``       8 ``clk`` cycles    at power-up the synchronizer and the stations hold unknown
                                    values until the low level has passed through them and the
                                    partitions have taken it
``axi_rst_n``   4 ``axi_clk``       two synchronizer flops and the AXI side's own registers
                cycles
==============  ==================  ===========================================================

The block leaves every port idle while the logic behind it is in reset, and the interface
document (section Resets) states what a reset of each domain alone does and in which
cycles. After a core reset each plane link stays silent for 1,024 cycles, then asks its
plane for its credit, and sends no cell until the answer has arrived.


I/O budgets
-----------

These apply in func mode. Minimum delays are 0 ns.

===========================  =====================  ===========================
Ports                        Budget outside block   Edge
===========================  =====================  ===========================
``line<s>_*`` inputs         0.56 ns                west
``plane<p>_*`` outputs       0.625 ns               east
``plane<p>_status``          0.625 ns               east
``s_axi_*``                  1.0 ns of 2.5 ns       north
===========================  =====================  ===========================

``line<s>_ready`` comes from a slice register through buffers only. The requirements give
it no budget of its own, and we ask the chip to allow it the line-side 0.56 ns. The
line-side budget assumes the segmentation block is placed next to the west edge, and
the plane budgets assume the fabric SerDes at the die edge next to the east edge.


Pin sides and orders
--------------------

The block's pins are on M4 and M6 on the west and east edges, and on M5 and M7 on the
north and south edges. Within a bus the lowest bit comes first in the order given.

==========  ======================================================================
Edge        Order
==========  ======================================================================
west        north to south: slice 0, 1, 2, 3. Each slice's group is
            ``line<s>_valid``, ``line<s>_first``, ``line<s>_data``,
            ``line<s>_ready``, and lies beside that slice.
east        north to south: planes 0 to 3 above the keep-out, planes 4 to 7 below
            it. Each plane's group is ``plane<p>_valid``, ``plane<p>_first``,
            ``plane<p>_data``, ``plane<p>_status``, so the status sits beside its
            link.
north       the AXI4-Lite channels AW, W, B, AR, R, then ``axi_clk`` and
            ``axi_rst_n``, above the channel between the slices and the distributor
south       ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
            ``scan_out``, below the same channel
==========  ======================================================================

The middle fifth of the east edge carries no pin. A keep-out there, a tenth of the die
width deep, is left for the fabric SerDes PLL: x = 498.2 to 553.5 um and y = 170.2 to
255.6 um, with its edges moved onto the block's site and row grid. It holds no cell or
macro and no signal routing on M1 to M7.


Scan
----

The block has 49 chains for full muxed-D scan, shifted at 100 MHz with ``scan_en`` and
``test_mode`` high. ``scan_in[i]`` and ``scan_out[i]`` serve these chains:

=========  ====================================
Bits       Chain
=========  ====================================
0 to 39    slice s, chain i, at bit 10s + i
40 to 46   distributor, chain i, at bit 40 + i
47         top, ``clk`` domain
48         top, ``axi_clk`` domain
=========  ====================================

A chain holds about 1,000 flops at most (the top's two are shorter).

Every chain inverts once per flop, because the scan flops have an inverting output only.
The chip's test patterns must allow for this. In func mode ``scan_en`` and ``test_mode``
must be held at 0.


Plane side
----------

Each plane must keep to these rules for its link and status channel:

* A link cell is four 128-bit beats in consecutive cycles with ``plane<p>_valid`` high
  and ``plane<p>_first`` on the first beat. The plane must discard a cell that stops
  short of four beats. This happens only when the block's core is reset in the middle of
  a cell.
* A cycle with ``plane<p>_first`` high and ``plane<p>_valid`` low is a credit request.
  The plane answers it with one status word that carries the absolute flag, and sends an
  absolute word at no other time.
* The answer must be at the block's ``plane<p>_status`` pins no later than 1,024 cycles
  after the request was at the ``plane<p>_first`` pin, or the plane must not answer that
  request at all. A late answer can load a credit that counts a buffer slot twice, and
  the block cannot tell it from a valid one.
* The absolute credit is the plane's free space for this link, in cells, less the
  credits that it has freed but not yet returned, and at most 127. Sending the answer
  must not cancel any return still owed, which later words then carry as usual.
* Each freed cell is returned exactly once, in the returned field (0 to 15 per word, one
  word per cycle at most).
* Pad cells take buffer space and credit like any other cell. The plane drops them after
  the header has been read.

With these rules the credit that the block loads after a core reset matches the plane's
free space exactly (the reason is given in the interface document, section Credit rule).


Power
-----

Static IR drop is limited to 3% per rail across the hierarchy, split as 1.0% inside each
partition and 2.0% in the block's top grid. The chip's own grid and bumps must deliver
the supply at the block's M9 straps within the chip's own share. The block's power
analysis assumes bumps on a 50 um pitch per rail with 16 um pads over the whole block.
The SRAMs add 164 mW at full load (35 mW in each slice, 24 mW in the distributor).


Hand-off views
--------------

Each level is handed off with the same set of views. They are produced by the project's
Makefile from the committed sources and are never committed themselves.

.. list-table::
   :header-rows: 1

   * - View
     - ``itm_slice``
     - ``itm_distributor``
     - ``vervain_itm``
     - Use
   * - GDS
     - signed off
     - routed, 54 markers open
     - routed
     - layout
   * - LEF
     - signed off
     - routed, 54 markers open
     - not needed
     - abstract
   * - Liberty, one per corner
     - signed off
     - routed, 54 markers open
     - not needed
     - timing model
   * - netlist
     - signed off
     - routed
     - routed
     - logic and equivalence
   * - SPEF
     - signed off
     - routed, shorts kept
     - routed
     - parasitics
   * - SDC
     - committed
     - committed
     - committed
     - constraints and budgets

The slice's views come from its routed layout, which the sign-off command passes whole
(SIGNOFF PASS at commit aacf43a). The distributor's come from its routed layout, whose
detailed route leaves 54 router markers over the read data band of plane 3's FIFO. Its
extraction keeps the parasitics despite their shorts, so its timing views are close, but
the layout is not clean and the distributor is not signed off. The top is routed on these
views with no router marker. The budgets, the pin orders above and the bus table are
handed off with the views.


Routed layouts
--------------

The pictures show the routed layout of each level with all its metal, without the supply
straps. All three are drawn by ``make layout-pictures`` from the final DEF of each level.
Each partition is drawn over its die, 800 pixels along its longer side, and the router
markers of its route stage (``build/LEVEL/route_drc.rpt``) are drawn over it as red squares
while any stay.

.. figure:: images/vervain_itm.png

   ``vervain_itm`` routed at 4da737d, 553.5 x 425.7 um, with the partitions drawn as
   their abstracts.

.. figure:: images/itm_slice.png

   ``itm_slice`` routed at 4b568b7, 371.7 x 91.0 um. Its route leaves no router marker.

.. figure:: images/itm_distributor.png

   ``itm_distributor`` routed at 394ae61, 90.0 x 399.7 um. Its route leaves 54 router
   markers (49 shorts, 2 cut spacing and 3 end-of-line faults), all in the read data band
   of plane 3's FIFO at mid-height.
