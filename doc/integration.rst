Vervain-ITM integration notes
=============================

Vervain-ITM (``vervain_itm``) is one fabric ingress subsystem, and the chip places four
of them. Each is a 553.5 x 425.7 um block with its line-side ports on the west edge, its
plane links on the east edge, its AXI4-Lite register port on the north edge, and clock,
reset and scan on the south edge. Inside it stand four port slices (``itm_slice``,
instances ``u_slice0`` to ``u_slice3``) and one distributor (``itm_distributor``,
instance ``u_distributor``), each hardened on its own, under the top's own logic and
wiring. This note lists what the chip must provide and what it gets. The behaviour at the
ports is given in the interface document (Vervain-ITM interface), and every bus between the
levels in the bus plan (Top-level bus plan), which is handed off beside this note.

Figures below name the layout they were read from: the slice routed at 4b568b7, the
distributor at 394ae61 and the top at 4da737d. The pin order and the scan chain tables are
generated from those layouts, and the hand-off writes them again from the layouts that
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
reports of the top's route at 4da737d, ``make clock-report``):

==========================  ==========  ==========
Registers                   SS          FF
==========================  ==========  ==========
top's own, on ``clk``       696.8 ps    373.6 ps
slices                      695 to 712  388 to 403
distributor                 706.7 ps    387.9 ps
==========================  ==========  ==========

The top balances each partition's clock pin against its own registers at SS, so the
levels' means lie within 17 ps of one another there. At FF the slices' registers clock up
to 29 ps after the top's own. The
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
plane links of the distributor             out    ``clk``      0.875 ns     top's wire round the keep-out
``plane<p>_status`` of the distributor     in     ``clk``      0.83 ns      decoded before its register
=========================================  =====  ===========  ===========  ================================

The status ports are the one written exception to the port rule: each word is decoded
onto the bitmap register enables between the pin and the register, which saves a cycle on
the backlog path and leaves 0.42 ns inside. The plane links keep 0.375 ns inside, so that
the top's wire from the distributor's east pins to its own, up to 0.25 ns round the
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

553.536 x 425.664 um, 2556 signal pins, from the routed DEF of the layout at 4da737d. Supply pins: ``VDD`` on M1, M2, M6, M8, M9 (1682 shapes), ``VSS`` on M1, M2, M6, M8, M9 (1686 shapes).

The north edge, 122 pins, west to east, x from the south-west corner:

====================================  =====  ======  =========  =======
Pins                                  Count  Layers  From (um)  To (um)
====================================  =====  ======  =========  =======
``s_axi_awvalid``, ``s_axi_awready``  2      M3      359.433    359.829
``s_axi_awaddr[0:15]``                16     M3      360.225    366.201
``s_axi_awprot[0:2]``                 3      M3      366.633    367.425
``s_axi_wvalid``, ``s_axi_wready``    2      M3      367.821    368.217
``s_axi_wdata[0:31]``                 32     M3      368.613    381.033
``s_axi_wstrb[0:3]``                  4      M3      381.429    382.617
``s_axi_bvalid``, ``s_axi_bready``    2      M3      383.013    383.409
``s_axi_bresp[0:1]``                  2      M3      383.805    384.201
``s_axi_arvalid``, ``s_axi_arready``  2      M3      384.633    385.029
``s_axi_araddr[0:15]``                16     M3      385.425    391.401
``s_axi_arprot[0:2]``                 3      M3      391.833    392.625
``s_axi_rvalid``, ``s_axi_rready``    2      M3      393.021    393.417
``s_axi_rdata[0:31]``                 32     M3      393.813    406.233
``s_axi_rresp[0:1]``                  2      M3      406.629    407.025
``axi_clk``, ``axi_rst_n``            2      M3      407.421    407.817
====================================  =====  ======  =========  =======

The west edge, 1036 pins, north to south, y from the south-west corner:

================================  =====  ======  =========  =======
Pins                              Count  Layers  From (um)  To (um)
================================  =====  ======  =========  =======
``line0_valid``, ``line0_first``  2      M4, M6  405.516    405.200
``line0_data[0:255]``             256    M4, M6  404.796    315.216
``line0_ready``                   1      M4      314.844    314.844
``line1_valid``, ``line1_first``  2      M4, M6  302.604    302.288
``line1_data[0:255]``             256    M4, M6  301.884    212.304
``line1_ready``                   1      M4      211.932    211.932
``line2_valid``, ``line2_first``  2      M4, M6  199.692    199.376
``line2_data[0:255]``             256    M4, M6  198.972    109.392
``line2_ready``                   1      M4      109.020    109.020
``line3_valid``, ``line3_first``  2      M4, M6  96.780     96.464
``line3_data[0:255]``             256    M4, M6  96.060     6.480
``line3_ready``                   1      M4      6.108      6.108
================================  =====  ======  =========  =======

The east edge, 1296 pins, north to south, y from the south-west corner:

==================================  =====  ======  =========  =======
Pins                                Count  Layers  From (um)  To (um)
==================================  =====  ======  =========  =======
``plane0_valid``, ``plane0_first``  2      M4, M6  425.532    425.296
``plane0_data[0:127]``              128    M4, M6  425.004    391.696
``plane0_status[0:31]``             32     M4, M6  391.404    383.248
``plane1_valid``, ``plane1_first``  2      M4, M6  383.004    382.736
``plane1_data[0:127]``              128    M4, M6  382.476    349.136
``plane1_status[0:31]``             32     M4, M6  348.876    340.752
``plane2_valid``, ``plane2_first``  2      M4, M6  340.476    340.240
``plane2_data[0:127]``              128    M4, M6  339.948    306.640
``plane2_status[0:31]``             32     M4, M6  306.348    298.192
``plane3_valid``, ``plane3_first``  2      M4, M6  297.948    297.680
``plane3_data[0:127]``              128    M4, M6  297.420    264.080
``plane3_status[0:31]``             32     M4, M6  263.820    255.696
``plane4_valid``, ``plane4_first``  2      M4, M6  170.124    169.872
``plane4_data[0:127]``              128    M4, M6  169.596    136.208
``plane4_status[0:31]``             32     M4, M6  135.948    127.824
``plane5_valid``, ``plane5_first``  2      M4, M6  127.548    127.312
``plane5_data[0:127]``              128    M4, M6  127.020    93.648
``plane5_status[0:31]``             32     M4, M6  93.372     85.264
``plane6_valid``, ``plane6_first``  2      M4, M6  84.972     84.752
``plane6_data[0:127]``              128    M4, M6  84.444     51.088
``plane6_status[0:31]``             32     M4, M6  50.844     42.704
``plane7_valid``, ``plane7_first``  2      M4, M6  42.444     42.192
``plane7_data[0:127]``              128    M4, M6  41.916     8.528
``plane7_status[0:31]``             32     M4, M6  8.268      0.144
==================================  =====  ======  =========  =======

The south edge, 102 pins, west to east, x from the south-west corner:

==============================================  =====  ======  =========  =======
Pins                                            Count  Layers  From (um)  To (um)
==============================================  =====  ======  =========  =======
``clk``, ``rst_n``, ``scan_en``, ``test_mode``  4      M3      363.429    364.617
``scan_in[0:48]``                               49     M3      365.013    384.201
``scan_out[0:48]``                              49     M3      384.633    403.821
==============================================  =====  ======  =========  =======

Port slice (``itm_slice``)
^^^^^^^^^^^^^^^^^^^^^^^^^^

371.712 x 91.008 um, 751 signal pins, from the routed DEF of the layout at 4b568b7. Supply pins: ``VDD`` on M6 (17 shapes), ``VSS`` on M6 (17 shapes).

The north edge has no signal pin.

The west edge, 259 pins, north to south, y from the south-west corner:

==========================  =====  ======  =========  =======
Pins                        Count  Layers  From (um)  To (um)
==========================  =====  ======  =========  =======
``in_valid``, ``in_first``  2      M4, M6  90.300     89.936
``in_data[0:255]``          256    M4, M6  89.580     1.040
``in_ready``                1      M4      0.732      0.732
==========================  =====  ======  =========  =======

The east edge, 492 pins, north to south, y from the south-west corner:

==============================================  =====  ======  =========  =======
Pins                                            Count  Layers  From (um)  To (um)
==============================================  =====  ======  =========  =======
``cell_valid``, ``cell_first``, ``cell_pad``    3      M4, M6  90.396     90.012
``cell_data[0:255]``                            256    M4, M6  89.808     42.924
``clk``, ``rst_n``, ``scan_en``, ``test_mode``  4      M4, M6  42.768     42.204
``scan_in[0:9]``                                10     M4, M6  42.064     40.428
``scan_out[0:9]``                               10     M4, M6  40.272     38.652
``reg_req``, ``reg_write``                      2      M4, M6  38.480     38.268
``reg_addr[0:11]``                              12     M4, M6  38.096     36.156
``reg_wdata[0:31]``                             32     M4, M6  35.984     30.444
``reg_ack``                                     1      M6      30.224     30.224
``reg_rdata[0:31]``                             32     M4, M6  30.060     24.528
``frame_start``, ``frame_go``                   2      M4, M6  24.348     24.144
``backlog[0:127]``                              128    M4, M6  23.964     0.656
==============================================  =====  ======  =========  =======

The south edge has no signal pin.

Distributor (``itm_distributor``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

90.048 x 399.744 um, 2949 signal pins, from the routed DEF of the layout at 394ae61. Supply pins: ``VDD`` on M6 (74 shapes), ``VSS`` on M6 (74 shapes).

The north edge has no signal pin.

The west edge, 1653 pins, north to south, y from the south-west corner:

==================================================  =====  ======  =========  =======
Pins                                                Count  Layers  From (um)  To (um)
==================================================  =====  ======  =========  =======
``slice0_valid``, ``slice0_first``, ``slice0_pad``  3      M4, M6  399.132    398.748
``slice0_data[0:255]``                              256    M4, M6  398.544    351.660
``slice0_frame_start``, ``slice0_frame_go``         2      M4, M6  333.072    332.892
``slice0_backlog[0:127]``                           128    M4, M6  332.752    309.372
``slice1_valid``, ``slice1_first``, ``slice1_pad``  3      M4, M6  296.220    295.836
``slice1_data[0:255]``                              256    M4, M6  295.632    248.748
``slice1_frame_start``, ``slice1_frame_go``         2      M4, M6  230.160    229.980
``slice1_backlog[0:127]``                           128    M4, M6  229.840    206.460
``clk``, ``rst_n``, ``scan_en``, ``test_mode``      4      M4, M6  205.740    205.392
``scan_in[0:6]``                                    7      M4, M6  205.260    204.540
``scan_out[0:6]``                                   7      M4, M6  204.432    203.664
``reg_req``, ``reg_write``                          2      M4, M6  203.532    203.408
``reg_addr[0:11]``                                  12     M4, M6  203.292    201.936
``reg_wdata[0:31]``                                 32     M4, M6  201.852    198.032
``reg_ack``                                         1      M4      197.916    197.916
``reg_rdata[0:31]``                                 32     M4, M6  197.776    193.980
``slice2_valid``, ``slice2_first``, ``slice2_pad``  3      M4, M6  193.308    192.924
``slice2_data[0:255]``                              256    M4, M6  192.720    145.836
``slice2_frame_start``, ``slice2_frame_go``         2      M4, M6  127.248    127.068
``slice2_backlog[0:127]``                           128    M4, M6  126.928    103.548
``slice3_valid``, ``slice3_first``, ``slice3_pad``  3      M4, M6  90.396     90.012
``slice3_data[0:255]``                              256    M4, M6  89.808     42.924
``slice3_frame_start``, ``slice3_frame_go``         2      M4, M6  24.336     24.156
``slice3_backlog[0:127]``                           128    M4, M6  24.016     0.636
==================================================  =====  ======  =========  =======

The east edge, 1296 pins, north to south, y from the south-west corner:

==================================  =====  ======  =========  =======
Pins                                Count  Layers  From (um)  To (um)
==================================  =====  ======  =========  =======
``plane0_valid``, ``plane0_first``  2      M4, M6  398.892    398.608
``plane0_data[0:127]``              128    M4, M6  398.316    361.616
``plane0_status[0:31]``             32     M4, M6  361.308    352.400
``plane1_valid``, ``plane1_first``  2      M4, M6  348.636    348.304
``plane1_data[0:127]``              128    M4, M6  348.060    311.376
``plane1_status[0:31]``             32     M4, M6  311.052    302.096
``plane2_valid``, ``plane2_first``  2      M4, M6  298.428    298.128
``plane2_data[0:127]``              128    M4, M6  297.852    261.136
``plane2_status[0:31]``             32     M4, M6  260.844    251.920
``plane3_valid``, ``plane3_first``  2      M4, M6  248.172    247.888
``plane3_data[0:127]``              128    M4, M6  247.596    210.896
``plane3_status[0:31]``             32     M4, M6  210.588    201.680
``plane4_valid``, ``plane4_first``  2      M4, M6  197.964    197.648
``plane4_data[0:127]``              128    M4, M6  197.388    160.656
``plane4_status[0:31]``             32     M4, M6  160.380    151.440
``plane5_valid``, ``plane5_first``  2      M4, M6  147.708    147.408
``plane5_data[0:127]``              128    M4, M6  147.132    110.416
``plane5_status[0:31]``             32     M4, M6  110.124    101.200
``plane6_valid``, ``plane6_first``  2      M4, M6  97.500     97.168
``plane6_data[0:127]``              128    M4, M6  96.924     60.240
``plane6_status[0:31]``             32     M4, M6  59.916     50.960
``plane7_valid``, ``plane7_first``  2      M4, M6  47.244     46.928
``plane7_data[0:127]``              128    M4, M6  46.668     9.936
``plane7_status[0:31]``             32     M4, M6  9.660      0.720
==================================  =====  ======  =========  =======

The south edge has no signal pin.

.. Pin order ends here.


Keep-out
--------

The middle fifth of the east edge carries no pin. A keep-out there, a tenth of the die
width deep, is left for the fabric SerDes PLL: x = 498.2 to 553.5 um and y = 170.3 to
255.4 um, with its edges moved onto the block's site and row grid. The block puts no
cell, macro or signal wire in it on M1 to M7 (a placement blockage and routing blockages
on M1 to M7 cover it), so the chip may place the PLL there and route it on M1 to M7. The
block's own M8 and M9 supply straps do cross it (14 on M8 and 9 on M9 in the route of
4da737d). The chip must not place anything that needs M8 or M9 there, and the PLL must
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

=============  =============================  =====  ===========  =====  =========
Bits i         Level                          Chain  Clock        Flops  Wire (um)
=============  =============================  =====  ===========  =====  =========
0, 10, 20, 30  ``itm_slice`` (4b568b7)        0      ``clk``      1,015  1,597
1, 11, 21, 31  ``itm_slice`` (4b568b7)        1      ``clk``      1,015  2,050
2, 12, 22, 32  ``itm_slice`` (4b568b7)        2      ``clk``      1,015  2,130
3, 13, 23, 33  ``itm_slice`` (4b568b7)        3      ``clk``      1,015  2,024
4, 14, 24, 34  ``itm_slice`` (4b568b7)        4      ``clk``      1,014  1,994
5, 15, 25, 35  ``itm_slice`` (4b568b7)        5      ``clk``      1,015  1,968
6, 16, 26, 36  ``itm_slice`` (4b568b7)        6      ``clk``      1,015  1,996
7, 17, 27, 37  ``itm_slice`` (4b568b7)        7      ``clk``      1,015  2,000
8, 18, 28, 38  ``itm_slice`` (4b568b7)        8      ``clk``      1,015  2,014
9, 19, 29, 39  ``itm_slice`` (4b568b7)        9      ``clk``      1,014  2,121
40             ``itm_distributor`` (394ae61)  0      ``clk``      965    2,107
41             ``itm_distributor`` (394ae61)  1      ``clk``      965    1,818
42             ``itm_distributor`` (394ae61)  2      ``clk``      965    1,977
43             ``itm_distributor`` (394ae61)  3      ``clk``      965    1,807
44             ``itm_distributor`` (394ae61)  4      ``clk``      965    1,903
45             ``itm_distributor`` (394ae61)  5      ``clk``      965    2,039
46             ``itm_distributor`` (394ae61)  6      ``clk``      964    2,171
47             ``vervain_itm`` (4da737d)      47     ``clk``      459    1,271
48             ``vervain_itm`` (4da737d)      48     ``axi_clk``  249    1,170
=============  =============================  =====  ===========  =====  =========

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

The block has one supply, ``VDD`` and ``VSS``. The chip connects to the top's M9 straps,
which are the block's supply pins (the pin order tables list every layer of them). The top carries an M8 and M9 mesh (four 2 um straps
per rail in each 50 um pitch), M7 straps every 5.4 um, and lands on the partitions' M6
supply pins. The block's power analysis assumes bumps on a 50 um pitch per rail with
16 um pads over the whole block, and the chip's grid must deliver the supply at the M9
straps within the chip's own share.

Static IR drop is limited to 3% per rail across the hierarchy, split between the levels
because their drops add:

=====================  ==========  ==========  ================================================
Level                  Share       Measured    Run
=====================  ==========  ==========  ================================================
``itm_slice``          1.0%        0.56%       slice sign-off, layout of 4b568b7
``itm_distributor``    1.0%        0.31%       distributor sign-off at da02cde, layout 394ae61
``vervain_itm`` grid   2.0%        1.62%       top sign-off, layout of 4da737d
=====================  ==========  ==========  ================================================

The worst path from the M9 straps to a cell therefore drops at most 2.18% (1.62% + 0.56%).
The drop analysis counts the SRAMs at 4 mW per ``fakeram_256x128``, 3 mW per
``fakeram7_64x256`` and 1.5 mW per ``fakeram7_256x34``, 164 mW over the block's 48 macros.

Power at full load comes from the testbench's sustained workload (every line at one cell
per two cycles) at TT, from the same sign-off runs. The SRAM figures rest on their single
typical timing view and are estimates:

======================  ==========  =================  =======================
Level                   Total       Of it in SRAMs     Copies
======================  ==========  =================  =======================
``itm_slice``           69.5 mW     58.5 mW            4
``itm_distributor``     66.3 mW     44.2 mW            1
top's own logic         3.3 mW      --                 1
block                   347.7 mW    278.4 mW           one subsystem
======================  ==========  =================  =======================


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

The slice is signed off (SIGNOFF PASS with the configuration of aacf43a on its layout of
4b568b7). The distributor's detailed route leaves 54 router markers over the read data
band of plane 3's FIFO. Its extraction keeps the parasitics despite their shorts, so its
views are close, but its layout is not clean and it is not signed off; its floorplan is
being redone, and all of its views will be written again. The top is routed on these
views with no router marker and passes every check of its sign-off run but the one on its
levels.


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

On the released layouts (``make level-checks`` at 4596a19) every setup and hold arc of
every view matches its layout within 1.01 ps. The clock-to-output arcs come out early, by
up to 17.4 ps in the slice's views, 26.0 ps in the distributor's and 16.6 ps in the top's
at SS, because the view writer leaves out part of each output pin's own wire. A chip that
times the block by its views should allow 30 ps more at every output, or time the block
flat from its netlists and parasitics. The top's view also gives ``s_axi_wready`` a late
arc of 1.49 ns where the layout has 1.11 ns at SS, and relates ``scan_in[48]`` and
``scan_out[48]`` to ``axi_clk``, where the constraints time them on ``clk``.

The budgets meet between the slices and the distributor and at the line pins for setup.
They do not meet at the plane side: the distributor keeps 0.75 ns outside its plane
outputs and the top 0.625 ns outside its pins, which leaves 125 ps for up to 231 ps of the
top's wire (short by 116 ps at worst), and the status inputs are short by up to 37 ps. For
hold at FF the slices' registers clock up to 29 ps after the top's and 15 ps after the
distributor's, while every level keeps 0 ns as its minimum delay, so the line inputs, the
frame signals and the slices' scan inputs are short by up to 15 ps. Flat timing of the
same layouts meets every boundary path, so the block works as built, but the budgets do
not yet guarantee it, and both are open.


What was run on the released layouts
------------------------------------

Run: each level's whole sign-off (setup and hold in both modes at SS and FF with 5% OCV
on extracted parasitics, clocks, electrical rules, IR drop, DRC and LVS of each level,
bench, equivalence, coverage and mutants); flat timing across the levels with every
partition instance routed in place (route of 4da737d: every boundary check met, +44.0 ps
setup at SS and +26.5 ps hold at FF at the worst boundary, +22.4 ps and +8.1 ps over all
paths); the floorplan and scan rules on the routed DEFs; the bus table against the routed
top; and the two checks between the levels above.

Not run: DRC and LVS of the block merged into the chip, timing with the chip's own clock
tree and the real skew between ``clk`` and ``axi_clk``, IR drop and electromigration on
the chip's own grid and bumps, crosstalk, flat timing in shift mode, and a capture mode.
The distributor's layout is not clean, so DRC and LVS of the block as a whole rest on
the slice's and the top's runs and fail for the distributor.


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
