Vervain-ITM integration notes
=============================

Vervain-ITM (``vervain_itm``) is one fabric ingress subsystem, and the chip places four
of them. Each is a 546.4 x 420.3 um block with its line-side ports on the west edge, its
plane links on the east edge, its AXI4-Lite register port on the north edge, and clock,
reset and scan on the south edge. Inside it stand four port slices (``itm_slice``,
instances ``u_slice0`` to ``u_slice3``) and one distributor (``itm_distributor``,
instance ``u_distributor``), each hardened on its own, under the top's own logic and
wiring. This note lists what the chip must provide and what it gets. The behaviour at the
ports is given in the interface document (Vervain-ITM interface), and every bus between the
levels in the bus plan (Top-level bus plan), which is handed off beside this note.

Figures below name the layout they were read from. Release 1.1 (commit ecb4493) laid out
every level again: its release clone rebuilt the layouts of 64549a4 byte for byte, and
the figures that name 64549a4 hold for the released layouts. Figures that name 566c4ff
come from the layouts of release 1.0 and were not read again on the layouts of 1.1. The pin order and the scan chain tables are generated from those
layouts, and the hand-off writes them again from the layouts that
it hands off.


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

The block builds its own trees. The chip's tree sees each clock pin as one sink, behind
which the registers clock this long after the pin (the registers' mean, from the clock
reports of the routes at 64549a4, ``make clock-report``: each partition's pin arrival in
the top plus its own register mean):

==========================  ==========  ==========
Registers                   SS          FF
==========================  ==========  ==========
top's own, on ``clk``       686.2 ps    370.5 ps
slices                      700 to 710  388 to 395
distributor                 711.4 ps    389.8 ps
==========================  ==========  ==========

The top balances each partition's clock pin against its own registers at SS, so the
levels' means lie within 26 ps of one another there (30 ps is the aim). At FF the slices'
registers clock up to 25 ps after the top's own. The
``axi_clk`` registers are delayed at their root until they meet the core registers' mean.


Resets
------

``rst_n`` (core) and ``axi_rst_n`` (AXI) are active low and may be asserted and released
at any time, together or alone, in either order. Each is synchronized inside the block by
two flops, and the core reset then passes three reset stations to each partition, so all
five partitions enter and leave reset on the same edge (cycle 5 after the synchronizer
samples the pin). The partitions' own ``rst_n`` ports are synchronous and are driven only
by these stations. Both resets must be asserted at power-up, with both clocks running.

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
cycles. The AXI readies go high no later than 16 ``axi_clk`` cycles after the later of the
two resets has gone high at its pin, so the chip needs no order between them. After a core
reset each plane link stays silent for 1,024 cycles, then asks its plane for its credit,
and sends no cell until the answer has arrived.

The reset pins are asynchronous. The constraints hold each to one period of its clock from
the pin to its synchronizer (1.25 ns for ``rst_n``, 2.5 ns for ``axi_rst_n``) and give them
no hold check.


Port budgets
------------

Every port budget counts from the mean clock arrival at the registers of its level (in the
constraints, a ``-reference_pin`` on the register nearest that mean) and gives the share
of the period outside the level. Minimum delays are 0 ns. Every input is driven by a
``BUFx2_ASAP7_75t_R``, every output drives 4 fF and must switch within 120 ps. The
hand-off constraints of each level hold these numbers port by port.

Top (``vervain_itm``), at its pins. The first four rows are the specification's I/O
budgets, and the others are the design's:

=========================================  =====  ===========  ===========  ===========  ================================
Ports                                      Dir    Clock        func         shift        Reason
=========================================  =====  ===========  ===========  ===========  ================================
``line<s>_valid``, ``_first``, ``_data``   in     ``clk``      0.56 ns      0.56 ns      segmentation block adjacent
``plane<p>_valid``, ``_first``, ``_data``  out    ``clk``      0.625 ns     0.625 ns     fabric SerDes at the die edge
``plane<p>_status``                        in     ``clk``      0.625 ns     0.625 ns     fabric SerDes at the die edge
``s_axi_*``                                both   ``axi_clk``  1.0 ns       1.0 ns       of the 2.5 ns AXI period
``line<s>_ready``                          out    ``clk``      0.56 ns      0.56 ns      the line side's budget
``scan_in``, ``scan_out``                  both   ``clk``      0.1 ns       0.75 ns      idle in func (see below)
``scan_en``, ``test_mode``                 in     ``clk``      0.75 ns      0.75 ns      static in each mode
``rst_n``, ``axi_rst_n``                   in     --           --           --           asynchronous (see Resets)
=========================================  =====  ===========  ===========  ===========  ================================

In func mode ``scan_en`` holds every scan input away from its register, so the scan
ports keep only 0.1 ns outside there. That leaves a chain's wire from the die edge to a
partition room beside the partition's own share. ``scan_en`` and ``test_mode`` are held
constant by case analysis in both modes, so no path from them is timed. Shift mode keeps
the functional delays of the other ports at its 10 ns period.

Port slice (``itm_slice``) and distributor (``itm_distributor``), at their own pins, in
both modes. Each port is a register through at most a buffer, so 0.75 ns of the 1.25 ns
period is outside and 0.5 ns inside, and the top's wire between two partitions must stay
under about 0.25 ns:

=========================================  =====  ===========  ===========  ================================
Ports                                      Dir    Clock        Outside      Reason
=========================================  =====  ===========  ===========  ================================
every input and output of the slice        both   ``clk``      0.75 ns      port register rule
every other distributor port               both   ``clk``      0.75 ns      port register rule
plane links of the distributor             out    ``clk``      0.89 ns      top's wire round the keep-out
``plane<p>_status`` of the distributor     in     ``clk``      0.86 ns      decoded before its register
=========================================  =====  ===========  ===========  ================================

The status ports are the one written exception to the port rule: each word is decoded
onto the bitmap register enables between the pin and the register, which saves a cycle on
the backlog path and leaves 0.39 ns inside. The plane links keep 0.36 ns inside, so that
the top's wire from the distributor's east pins to its own, up to 0.265 ns round the
keep-out, fits beside the chip's 0.625 ns.

``line<s>_ready`` comes from a slice register through buffers only. The requirements give
it no budget of its own, and we ask the chip to allow it the line-side 0.56 ns. The
line-side budget assumes the segmentation block is placed next to the west edge, and
the plane budgets assume the fabric SerDes at the die edge next to the east edge.


Pin sides and orders
--------------------

The block's pins are on M4 and M6 on the west and east edges, and on M3 on the north and
south edges, which carry no strap of the top. The partitions' pins are on M4 and M6. The
tables below list every signal pin of each level by edge, in the order in which it lies
along the edge. A row folds the consecutive bits of a bus, and consecutive single pins.
Coordinates count from the level's own south-west corner.

============  ======================================================================
Edge          Order
============  ======================================================================
west          north to south: slice 0, 1, 2, 3, each slice's group beside it
east          north to south: planes 0 to 3 above the keep-out, planes 4 to 7 below
              it, each plane's status beside its link
north         the AXI4-Lite channels, ``axi_clk`` and ``axi_rst_n``, above the
              channel between the slices and the distributor
south         ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
              ``scan_out``, below the same channel
============  ======================================================================

.. Pin order begins here. The text down to its end mark is generated by make integration-tables.

Top (``vervain_itm``)
^^^^^^^^^^^^^^^^^^^^^

546.432 x 420.288 um, 2556 signal pins, from the routed DEF of the layout at f7cd0cb-dirty. Supply pins: ``VDD`` on M1, M2, M6, M8, M9 (1659 shapes), ``VSS`` on M1, M2, M6, M8, M9 (1664 shapes).

The north edge, 122 pins, west to east, x from the south-west corner:

====================================  =====  ======  =========  =======
Pins                                  Count  Layers  From (um)  To (um)
====================================  =====  ======  =========  =======
``s_axi_awvalid``, ``s_axi_awready``  2      M3      365.193    365.589
``s_axi_awaddr[0:15]``                16     M3      365.985    371.961
``s_axi_awprot[0:2]``                 3      M3      372.393    373.185
``s_axi_wvalid``, ``s_axi_wready``    2      M3      373.581    373.977
``s_axi_wdata[0:31]``                 32     M3      374.373    386.793
``s_axi_wstrb[0:3]``                  4      M3      387.189    388.377
``s_axi_bvalid``, ``s_axi_bready``    2      M3      388.773    389.169
``s_axi_bresp[0:1]``                  2      M3      389.565    389.961
``s_axi_arvalid``, ``s_axi_arready``  2      M3      390.393    390.789
``s_axi_araddr[0:15]``                16     M3      391.185    397.161
``s_axi_arprot[0:2]``                 3      M3      397.593    398.385
``s_axi_rvalid``, ``s_axi_rready``    2      M3      398.781    399.177
``s_axi_rdata[0:31]``                 32     M3      399.573    411.993
``s_axi_rresp[0:1]``                  2      M3      412.389    412.785
``axi_clk``, ``axi_rst_n``            2      M3      413.181    413.577
====================================  =====  ======  =========  =======

The west edge, 1036 pins, north to south, y from the south-west corner:

================================  =====  ======  =========  =======
Pins                              Count  Layers  From (um)  To (um)
================================  =====  ======  =========  =======
``line0_valid``, ``line0_first``  2      M4, M6  400.140    399.824
``line0_data[0:255]``             256    M4, M6  399.468    311.184
``line0_ready``                   1      M4      310.812    310.812
``line1_valid``, ``line1_first``  2      M4, M6  298.572    298.256
``line1_data[0:255]``             256    M4, M6  297.900    209.616
``line1_ready``                   1      M4      209.244    209.244
``line2_valid``, ``line2_first``  2      M4, M6  197.004    196.688
``line2_data[0:255]``             256    M4, M6  196.332    108.048
``line2_ready``                   1      M4      107.676    107.676
``line3_valid``, ``line3_first``  2      M4, M6  95.436     95.120
``line3_data[0:255]``             256    M4, M6  94.764     6.480
``line3_ready``                   1      M4      6.108      6.108
================================  =====  ======  =========  =======

The east edge, 1296 pins, north to south, y from the south-west corner:

==================================  =====  ======  =========  =======
Pins                                Count  Layers  From (um)  To (um)
==================================  =====  ======  =========  =======
``plane0_valid``, ``plane0_first``  2      M4, M6  420.156    419.920
``plane0_data[0:127]``              128    M4, M6  419.628    386.704
``plane0_status[0:31]``             32     M4, M6  386.460    378.448
``plane1_valid``, ``plane1_first``  2      M4, M6  378.156    377.936
``plane1_data[0:127]``              128    M4, M6  377.628    344.720
``plane1_status[0:31]``             32     M4, M6  344.460    336.400
``plane2_valid``, ``plane2_first``  2      M4, M6  336.156    335.888
``plane2_data[0:127]``              128    M4, M6  335.676    302.736
``plane2_status[0:31]``             32     M4, M6  302.460    294.416
``plane3_valid``, ``plane3_first``  2      M4, M6  294.156    293.904
``plane3_data[0:127]``              128    M4, M6  293.676    260.752
``plane3_status[0:31]``             32     M4, M6  260.460    252.432
``plane4_valid``, ``plane4_first``  2      M4, M6  167.388    167.120
``plane4_data[0:127]``              128    M4, M6  166.908    134.032
``plane4_status[0:31]``             32     M4, M6  133.788    125.776
``plane5_valid``, ``plane5_first``  2      M4, M6  125.532    125.264
``plane5_data[0:127]``              128    M4, M6  125.004    92.176
``plane5_status[0:31]``             32     M4, M6  91.932     83.920
``plane6_valid``, ``plane6_first``  2      M4, M6  83.628     83.408
``plane6_data[0:127]``              128    M4, M6  83.100     50.256
``plane6_status[0:31]``             32     M4, M6  50.028     42.000
``plane7_valid``, ``plane7_first``  2      M4, M6  41.772     41.488
``plane7_data[0:127]``              128    M4, M6  41.244     8.400
``plane7_status[0:31]``             32     M4, M6  8.124      0.144
==================================  =====  ======  =========  =======

The south edge, 102 pins, west to east, x from the south-west corner:

==============================================  =====  ======  =========  =======
Pins                                            Count  Layers  From (um)  To (um)
==============================================  =====  ======  =========  =======
``clk``, ``rst_n``, ``scan_en``, ``test_mode``  4      M3      369.189    370.377
``scan_in[0:48]``                               49     M3      370.773    389.961
``scan_out[0:48]``                              49     M3      390.393    409.581
==============================================  =====  ======  =========  =======

Port slice (``itm_slice``)
^^^^^^^^^^^^^^^^^^^^^^^^^^

377.472 x 89.664 um, 751 signal pins, from the routed DEF of the layout at f7cd0cb-dirty. Supply pins: ``VDD`` on M6 (17 shapes), ``VSS`` on M6 (17 shapes).

The north edge has no signal pin.

The west edge, 259 pins, north to south, y from the south-west corner:

==========================  =====  ======  =========  =======
Pins                        Count  Layers  From (um)  To (um)
==========================  =====  ======  =========  =======
``in_valid``, ``in_first``  2      M4, M6  88.956     88.592
``in_data[0:255]``          256    M4, M6  88.284     1.040
``in_ready``                1      M4      0.732      0.732
==========================  =====  ======  =========  =======

The east edge, 492 pins, north to south, y from the south-west corner:

==============================================  =====  ======  =========  =======
Pins                                            Count  Layers  From (um)  To (um)
==============================================  =====  ======  =========  =======
``cell_valid``, ``cell_first``, ``cell_pad``    3      M4, M6  89.052     88.668
``cell_data[0:255]``                            256    M4, M6  88.464     42.300
``clk``, ``rst_n``, ``scan_en``, ``test_mode``  4      M4, M6  42.128     41.580
``scan_in[0:9]``                                10     M4, M6  41.424     39.852
``scan_out[0:9]``                               10     M4, M6  39.632     38.076
``reg_req``, ``reg_write``                      2      M4, M6  37.904     37.740
``reg_addr[0:11]``                              12     M4, M6  37.520     35.628
``reg_wdata[0:31]``                             32     M4, M6  35.408     29.964
``reg_ack``                                     1      M6      29.776     29.776
``reg_rdata[0:31]``                             32     M4, M6  29.628     24.208
``frame_start``, ``frame_go``                   2      M4, M6  24.012     23.824
``backlog[0:127]``                              128    M4, M6  23.628     0.656
==============================================  =====  ======  =========  =======

The south edge has no signal pin.

Distributor (``itm_distributor``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

79.296 x 394.368 um, 2949 signal pins, from the routed DEF of the layout at f7cd0cb-dirty. Supply pins: ``VDD`` on M6 (73 shapes), ``VSS`` on M6 (73 shapes).

The north edge has no signal pin.

The west edge, 1653 pins, north to south, y from the south-west corner:

==================================================  =====  ======  =========  =======
Pins                                                Count  Layers  From (um)  To (um)
==================================================  =====  ======  =========  =======
``slice0_valid``, ``slice0_first``, ``slice0_pad``  3      M4, M6  393.756    393.372
``slice0_data[0:255]``                              256    M4, M6  393.168    347.004
``slice0_frame_start``, ``slice0_frame_go``         2      M4, M6  328.720    328.524
``slice0_backlog[0:127]``                           128    M4, M6  328.336    305.340
``slice1_valid``, ``slice1_first``, ``slice1_pad``  3      M4, M6  292.188    291.804
``slice1_data[0:255]``                              256    M4, M6  291.600    245.436
``slice1_frame_start``, ``slice1_frame_go``         2      M4, M6  227.152    226.956
``slice1_backlog[0:127]``                           128    M4, M6  226.768    203.772
``clk``, ``rst_n``, ``scan_en``, ``test_mode``      4      M4, M6  203.052    202.704
``scan_in[0:6]``                                    7      M4, M6  202.572    201.852
``scan_out[0:6]``                                   7      M4, M6  201.744    200.976
``reg_req``, ``reg_write``                          2      M4, M6  200.844    200.720
``reg_addr[0:11]``                                  12     M4, M6  200.604    199.248
``reg_wdata[0:31]``                                 32     M4, M6  199.164    195.344
``reg_ack``                                         1      M4      195.228    195.228
``reg_rdata[0:31]``                                 32     M4, M6  195.088    191.292
``slice2_valid``, ``slice2_first``, ``slice2_pad``  3      M4, M6  190.620    190.236
``slice2_data[0:255]``                              256    M4, M6  190.032    143.868
``slice2_frame_start``, ``slice2_frame_go``         2      M4, M6  125.584    125.388
``slice2_backlog[0:127]``                           128    M4, M6  125.200    102.204
``slice3_valid``, ``slice3_first``, ``slice3_pad``  3      M4, M6  89.052     88.668
``slice3_data[0:255]``                              256    M4, M6  88.464     42.300
``slice3_frame_start``, ``slice3_frame_go``         2      M4, M6  24.016     23.820
``slice3_backlog[0:127]``                           128    M4, M6  23.632     0.636
==================================================  =====  ======  =========  =======

The east edge, 1296 pins, north to south, y from the south-west corner:

==================================  =====  ======  =========  =======
Pins                                Count  Layers  From (um)  To (um)
==================================  =====  ======  =========  =======
``plane0_status[0:31]``             32     M6      393.488    385.104
``plane0_valid``, ``plane0_first``  2      M6      384.144    383.952
``plane0_data[0:127]``              128    M6      383.696    347.344
``plane1_status[0:31]``             32     M6      344.016    335.056
``plane1_valid``, ``plane1_first``  2      M6      334.800    334.480
``plane1_data[0:127]``              128    M6      334.224    297.488
``plane2_status[0:31]``             32     M6      294.544    285.648
``plane2_valid``, ``plane2_first``  2      M6      285.328    285.072
``plane2_data[0:127]``              128    M6      284.752    248.080
``plane3_status[0:31]``             32     M6      245.072    236.112
``plane3_valid``, ``plane3_first``  2      M6      235.856    235.536
``plane3_data[0:127]``              128    M6      235.280    198.608
``plane4_valid``, ``plane4_first``  2      M6      196.112    195.152
``plane4_data[0:127]``              128    M6      195.088    158.480
``plane4_status[0:31]``             32     M6      158.416    149.136
``plane5_valid``, ``plane5_first``  2      M6      146.128    145.872
``plane5_data[0:127]``              128    M6      145.552    108.752
``plane5_status[0:31]``             32     M6      108.624    99.664
``plane6_valid``, ``plane6_first``  2      M6      96.720     96.400
``plane6_data[0:127]``              128    M6      96.144     59.472
``plane6_status[0:31]``             32     M6      59.152     50.320
``plane7_valid``, ``plane7_first``  2      M6      47.248     46.928
``plane7_data[0:127]``              128    M6      46.672     9.936
``plane7_status[0:31]``             32     M6      9.680      0.720
==================================  =====  ======  =========  =======

The south edge has no signal pin.

.. Pin order ends here.


Keep-out
--------

The middle fifth of the east edge carries no pin. A keep-out there, a tenth of the die
width deep, is left for the fabric SerDes PLL: x = 491.8 to 546.4 um and y = 167.5 to
252.3 um, with its edges moved onto the block's site and row grid and clear of its M6 straps. The block puts no
cell, macro or signal wire in it on M1 to M7 (a placement blockage and routing blockages
on M1 to M7 cover it), so the chip may place the PLL there and route it on M1 to M7. The
block's own M8 and M9 supply straps do cross it (13 on M8 and 8 on M9 in the route of
566c4ff). The chip must not place anything that needs M8 or M9 there, and the PLL must
allow for these straps above it.


Scan
----

The block has 49 chains for full muxed-D scan, shifted at 100 MHz (10 ns on both clocks)
with ``scan_en`` and ``test_mode`` high. ``scan_in[i]`` feeds chain i and ``scan_out[i]``
returns it: bits 10s to 10s + 9 serve slice s, bits 40 to 46 the distributor, bit 47 the
top's ``clk`` registers and bit 48 its ``axi_clk`` registers. Every chain inverts once per
flop, because the scan flops have an inverting output only, and the chip's test patterns
must allow for this. In shift mode the AXI registers shift on ``axi_clk``, which the chip
must then run at the shift rate on the same edges as ``clk``. In func mode ``scan_en`` and
``test_mode`` must be held at 0. There is no capture mode in the constraints, and the
change of ``scan_en`` between shift and capture is not timed.

.. Scan chains begin here. The text down to their end mark is generated by make integration-tables.

=============  ===================================  =====  ===========  =====  =========
Bits i         Level                                Chain  Clock        Flops  Wire (um)
=============  ===================================  =====  ===========  =====  =========
0, 10, 20, 30  ``itm_slice`` (f7cd0cb-dirty)        0      ``clk``      1,015  1,769
1, 11, 21, 31  ``itm_slice`` (f7cd0cb-dirty)        1      ``clk``      1,015  1,848
2, 12, 22, 32  ``itm_slice`` (f7cd0cb-dirty)        2      ``clk``      1,015  1,821
3, 13, 23, 33  ``itm_slice`` (f7cd0cb-dirty)        3      ``clk``      1,015  1,790
4, 14, 24, 34  ``itm_slice`` (f7cd0cb-dirty)        4      ``clk``      1,014  3,742
5, 15, 25, 35  ``itm_slice`` (f7cd0cb-dirty)        5      ``clk``      1,015  7,040
6, 16, 26, 36  ``itm_slice`` (f7cd0cb-dirty)        6      ``clk``      1,015  6,758
7, 17, 27, 37  ``itm_slice`` (f7cd0cb-dirty)        7      ``clk``      1,015  7,254
8, 18, 28, 38  ``itm_slice`` (f7cd0cb-dirty)        8      ``clk``      1,015  7,869
9, 19, 29, 39  ``itm_slice`` (f7cd0cb-dirty)        9      ``clk``      1,014  5,067
40             ``itm_distributor`` (f7cd0cb-dirty)  0      ``clk``      965    1,651
41             ``itm_distributor`` (f7cd0cb-dirty)  1      ``clk``      965    1,954
42             ``itm_distributor`` (f7cd0cb-dirty)  2      ``clk``      965    2,159
43             ``itm_distributor`` (f7cd0cb-dirty)  3      ``clk``      965    1,877
44             ``itm_distributor`` (f7cd0cb-dirty)  4      ``clk``      965    1,865
45             ``itm_distributor`` (f7cd0cb-dirty)  5      ``clk``      965    1,903
46             ``itm_distributor`` (f7cd0cb-dirty)  6      ``clk``      964    2,330
47             ``vervain_itm`` (f7cd0cb-dirty)      47     ``clk``      459    594
48             ``vervain_itm`` (f7cd0cb-dirty)      48     ``axi_clk``  249    776
=============  ===================================  =====  ===========  =====  =========

The 49 chains hold 48,054 flops. The wire column is the chain's stitched length inside its level.

.. Scan chains end here.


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
  credits that it has freed and will return in later words (the link ignores the
  returned field of the answer), and at most 127. Sending the answer must not cancel any
  return still owed, which later words then carry as usual.
* Each freed cell is returned exactly once, in the returned field (0 to 15 per word, one
  word per cycle at most).
* Pad cells take buffer space and credit like any other cell. The plane drops them after
  the header has been read.

With these rules the credit that the block loads after a core reset matches the plane's
free space exactly (the reason is given in the interface document, section Credit rule).


Power
-----

The block has one supply, ``VDD`` and ``VSS``. The chip connects to the top's M9 straps,
which are the block's supply pins (the pin order tables list every layer of them). The
top carries an M8 and M9 mesh (four 2 um straps per rail in each 50 um pitch), M7 straps
every 5.4 um, and lands on the partitions' M6 supply pins. The block's drop analysis feeds
each rail from bumps 50 um apart with 16 um pads, the VSS columns halfway between the VDD
columns, at the M9 straps under each pad (``signoff/vervain_itm.bumps.toml`` lists the
feed points). The chip's bumps or grid must deliver the supply there within the chip's
own share.

The partitions' LEF abstracts give each M6 supply pin in pieces 5.4 um long over the same
metal. A drop analysis that puts a block's current at the middle of each pin shape then
spreads it along the pins, as the partition's own grid does.

Static IR drop is limited to 3% per rail across the hierarchy, split between the levels
because their drops add:

=====================  ==========  ==========  ================================================
Level                  Share       Measured    Run
=====================  ==========  ==========  ================================================
``itm_slice``          1.0%        0.55%       slice release run at ecb4493
``itm_distributor``    1.0%        0.23%       distributor release run at ecb4493
``vervain_itm`` grid   2.0%        0.87%       top release run at ecb4493
=====================  ==========  ==========  ================================================

The worst path from a bump to a cell therefore drops at most 1.42% (0.87% + 0.55%), under
the 3% limit.
The drop analysis counts the SRAMs at 4 mW per ``fakeram_256x128``, 3 mW per
``fakeram7_64x256`` and 1.5 mW per ``fakeram7_256x34``, 164 mW over the block's 48 macros.

Power at full load comes from the testbench's sustained workload (every line at one cell
per two cycles) at TT, from the same sign-off runs. The SRAM figures rest on their single
typical timing view and are estimates. Each SRAM's clock is gated by its chip enable, so
an idle macro draws no clock power:

======================  ==========  =================  =======================
Level                   Total       Of it in SRAMs     Copies
======================  ==========  =================  =======================
``itm_slice``           55.5 mW     44.7 mW            4
``itm_distributor``     59.8 mW     39.2 mW            1
block                   285.1 mW    --                 one subsystem, top's run
======================  ==========  =================  =======================

Release 1.0 drew 69.2 mW in each slice, 64.1 mW in the distributor and 344.3 mW in the
block.


Hand-off views
--------------

``make handoff`` collects the views of each level into ``build/handoff/LEVEL/`` and
writes ``build/handoff/MANIFEST.txt``, which lists every file with its size, sha256, the
commit of the layout that it came from and the rule that made it. It fails when a view is
missing or empty. The views are made from the committed sources and never committed
themselves. Times are in ps and capacitances in fF, as in the kit's Liberty.

=====================  ===============================  ====================================================
View                   File                             Made by
=====================  ===============================  ====================================================
layout                 ``LEVEL.gds``                    the GDS merge of the routed DEF
abstract               ``LEVEL.lef``                    the SS timing view session
timing, SS, TT, FF     ``LEVEL_SS.lib`` and so on       one session for each corner, on the extracted layout
netlist                ``LEVEL.v``                      the finished layout, without taps and fill
physical netlist       ``LEVEL_physical.v``             the finished layout, with taps, fill and supplies
parasitics             ``LEVEL.spef``                   extraction of the finished layout
constraints            ``LEVEL.func.sdc``,              each mode's constraints read on the routed layout,
                       ``LEVEL.shift.sdc``              clocks propagated
=====================  ===============================  ====================================================

The kit has one set of extraction rules, so one SPEF serves SS, TT and FF, as in
sign-off. The timing views are written without the constraints' port drivers, and their
delay arcs carry no on-chip variation: the level that reads them applies its own 5%
derates to them, as to any cell, while their setup and hold arcs already hold the
derated paths inside. The constraint files name internal register pins as reference
pins, so they belong with the netlist, not with the abstract.

Every level is signed off. In the release runs of release 1.1 (commit ecb4493, a fresh
clone with an empty build folder, runs/release_1.1.rst) ``signoff run --release`` ended in
SIGNOFF PASS for ``itm_slice``, ``itm_distributor`` and ``vervain_itm``. The views are also
committed under ``views/``, and each level's sign-off compares them with the ones it builds. The partitions'
views come from their released layouts, and the top is routed on these views with no
router marker.


Checks between the levels
-------------------------

The sign-off command judges each level on its own and the top on the partitions' views.
It leaves out whether each view matches its layout and whether the levels' budgets match,
which two checks of the project cover:

* ``make port-timing`` compares every port arc of each level's SS, TT and FF views (setup
  and hold of an input, clock-to-output of an output, rise and fall) with the same times
  from the timer on the level's routed netlist, its parasitics and its functional
  constraints, within 5 ps.
* ``make budget-match`` takes every pair of ports that the top joins (from the bus table,
  by bit) and checks that the receiving side's budget covers the sending side's share,
  the top's own share between the two pins as the top is timed on the views, and the
  difference between the two levels' register clock means. Setup is judged at SS and
  hold at FF, in func mode, and hold again in shift mode.

Not compared: the register bus and reset ports, which run between a partition and the
top's own registers and are timed by the top's sign-off; the clock pins; ``scan_en`` and
``test_mode``, which no mode times; the slices' ``cell_pad`` flags, which the distributor
does not read; setup in shift mode, whose constraints keep the functional port delays at
10 ns; the change of a sending partition's clock-to-output between its own 4 fF load and
the top's real load (it stands in the sending pin's arrival, not in the top's share); and
the TT views against flat timing, which has been run at SS and FF only.

On the layouts of 42a576c (``make level-checks``; the release run's figures are in
runs/release_1.2.rst) every arc of each level's views matches that level's timer within
2.8 ps at SS, TT and FF, clock-to-output included. Each output's driver stands at its pin,
and in the distributor each plane link output now has a ``BUFx4f`` of its own in a strip
of rows between the FIFO column and the east core edge, where in 1.1 its driver stood
33 um or more away and the view was up to 18.8 ps early. The top's views are also compared
with flat timing, which reads the partitions' routed netlists and parasitics instead of
their views (``make port-timing-flat``, at SS and FF). On every arc of ``plane<p>_data``,
``plane<p>_first`` and ``plane<p>_valid`` they agree within 2.2 ps, so a chip that times
the block by the top's views needs no allowance on the plane links (1.0 asked for 40 ps at
every output). The line-side inputs agree less well. Their setup arcs in the top's views
are up to 9.0 ps larger than flat timing at SS, which errs on the safe side, but one hold
arc (``line2_data[236]`` at FF) is 5.8 ps smaller. We therefore ask the chip to allow 6 ps
more hold time on the line-side inputs at FF than the top's views give. The cause was not
looked into (``top_view_inputs`` in signoff/pending).

The budgets meet on every pair (``make budget-match``): for all 3,978 pairs the receiving
side's budget covers the sending side's share, the top's wire and the difference of the
two levels' register clock means, for setup at SS and for hold at FF in both modes. The
status words of planes 0 to 3 now stand at the north end of their plane's pins, so the
wire of plane 2's status bit 16 no longer goes round the keep-out (269.8 ps in 1.1). The
narrowest margins are +5.7 ps for setup on the plane link outputs
(``u_distributor/plane3_data[86]`` to ``plane3_data[86]``), +18.4 ps on the status inputs,
and +14.2 ps for hold on the slice cell buses. The minimum port delays follow the
launching side, as the specification derives them under Timing budgets, Minimum port
delays. Flat timing of the same layouts meets every boundary path (+21.2 ps setup at SS
over all paths, +35.9 ps at the worst boundary, and +22.3 ps hold at FF at the worst
boundary).


What was run on the released layouts
------------------------------------

Run: each level's whole sign-off (setup and hold in both modes at SS and FF with 5% OCV
on extracted parasitics, clocks, electrical rules, IR drop, DRC and LVS of each level,
bench, equivalence, coverage and mutants); flat timing across the levels with every
partition instance routed in place (layouts of 64549a4: every boundary check met,
+42.3 ps setup at SS and +22.0 ps hold at FF at the worst boundary, +21.3 ps and +8.2 ps over all paths); the floorplan and scan rules on the routed DEFs; the bus table against the routed
top; and the two checks between the levels above.

Not run: DRC and LVS of the block merged into the chip, timing with the chip's own clock
tree and the real skew between ``clk`` and ``axi_clk``, IR drop and electromigration on
the chip's own grid and bumps, crosstalk, flat timing in shift mode, and a capture mode.
DRC and LVS of each level pass in its own run; the block merged into the chip was not
checked.


Routed layouts
--------------

The pictures show the routed layout of each level without the supply straps: macros
labelled with their size (partitions with their instance name), pin edges as orange bands,
and placement rows, cells and wires underneath. All three are drawn by ``make
layout-pictures`` from the final DEF of each level.
Each partition is drawn over its die, 800 pixels along its longer side, and the router
markers of its route stage (``build/LEVEL/route_drc.rpt``) are drawn over it as red squares
while any stay.

.. figure:: images/vervain_itm.png

   ``vervain_itm`` routed at 64549a4, 546.4 x 420.3 um, with the partitions drawn as
   their abstracts.

.. figure:: images/itm_slice.png

   ``itm_slice`` routed at 64549a4, 377.3 x 89.7 um. Its route leaves no router marker.

.. figure:: images/itm_distributor.png

   ``itm_distributor`` routed at 64549a4, 79.3 x 394.4 um, the FIFO column at the east
   edge. Its route leaves no router marker.
