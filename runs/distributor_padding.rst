Distributor: cell padding, and the markers left at the middle FIFO
==================================================================

Runs: the distributor from global placement through the routing stage, at 6 threads, with
the flow of 394ae61 (cell padding) and tries in scratch folders. The layout kept for the
views and the sign-off run is the padded one, routed from the floorplan of 4b568b7, which
the later commits do not change.

Where the 2,749 markers stood
-----------------------------

The last route of the earlier record rested at 2,749 markers. Drawn by position, every one
of them lay between x = 27.5 and 44 um, that is, in the 14 um in front of the FIFO pin faces,
and 85% at y = 175 to 280 um. The router named 400 places there with more nets than
tracks. In the 16.5 x 105 um box in front of the faces stood:

================================= ======
Cells                             Count
================================= ======
timing repair buffers (rebuffer)  2,740
slew and load buffers             810
wire length buffers               516
hold buffers                      164
logic (multiplexers, selects)     2,178
registers                         264
================================= ======

In the worst 2 x 4 um spot (x = 27.1 to 29.3 um, y = 226.8 to 230.8 um) 80 cells stood side
by side, mostly AOI22 and OAI221 of the crossbar with their repeaters, and the router could
not reach all of their pins. The cells of the whole distributor fill 22% of the room beside
the FIFOs, so the crowd is local.

Padding
-------

Every distributor cell now keeps one free site on each side, in global placement and in
every legalization after it (``flow/padding.tcl``). The slice keeps none. On the same
floorplan the routing stage then ended with 54 markers, setup +22.5 ps at SS and hold
+8.7 ps at FF on the router's extraction, and 17,679 um2 (50% of the core)::

    [WARNING DRT-9910] 142 violations are left after 20 rounds; this call does not close the route.
    [WARNING DRT-9910] 54 violations are left after 6 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0. Cure: fewer wires over blocks
        (most over g_plane\[3\].u_fifo.u_memory.u_macro): move or turn them so that buses go
        round, widen the channels, or thin out the supply straps that cross them.

All but four of the 54 lie at x = 41.0 to 42.6 um, y = 199.7 to 212.6 um: the west edge of
plane 3's FIFO, over its read data band (the 256 ``rd_out`` pins at the foot of the macro).
They are shorts and end-of-line spacing on M6, with a few on M4 and M5. The read data
leaves the pins upwards and crosses the macro on M6 to the link strip. Traced through their
repeaters, the wires over plane 3's macro are 274 read data nets, about 50 backlog OR
results that run from the foot of plane 3's strip (y = 200 to 207 um) west to the backlog
registers, and the vertical slice buses on M5. Plane 3 is the FIFO at mid-height, where
the OR results cross and the slice buses are densest.

Tries that did not close it
---------------------------

================================================== =========================================
Try                                                Result
================================================== =========================================
finish_route on the unpadded route                 2,749 to 2,679 markers
detailed route with wires off the track grid       15,565 markers, the router rests
second detailed route and finish_route, padded     54 to 52 markers
52% utilization, padded                            global route overflow (GRT-0116), 45.9% of
                                                   the die above 100%
M6 straps every 10.8 um in place of 5.4 um         64,904 markers after 10 rounds
backlog OR gates kept above the read band          88,013 markers after 6 rounds, stopped
124 cells that drive wires across plane 3's band   606 markers
moved above it, their nets routed again
M5 capacity cut by 60% along the FIFO faces        tightest global-route area 137% (was
                                                   135%), stopped before detailed routing
north half of the FIFO column mirrored             204,278 markers at the first pass,
                                                   stopped
================================================== =========================================

In the runs that closed best, the router compared two ways to begin and began with the
one that leaves fewer violations at first (``DRT-9986 Routing starts with dear
conflicts``, 58,925 against 151,197). In every try from a changed floorplan or grid it
began the other way (``DRT-9985``), with 130,000 to 200,000 violations at the first pass,
and did not come back under 60,000. The mirrored column first had its pins half a track
off the M4 grid, which the floorplan check did not see; the check now tests each SRAM's
pins against the tracks (42f96b3).

What was done with the layout
-----------------------------

The padded layout goes on with its 54 markers: the extraction keeps its parasitics despite
their shorts (c987f76), and its GDS, abstract and three timing views are written from
it, so that the top can be built and every level run through sign-off. The markers stay
open (signoff/pending, ``distributor_routing``).

Hold buffering
--------------

Of the 5,897 hold buffers of the unpadded route, 3,351 stood in front of register data
pins and 991 in front of scan inputs. The port budgets count from the registers' mean
clock arrival, so a port register clocked late needs its input delayed. At the tree's
first hold check the worst was::

    plane5_status[25] (in)   arrival 238.6 ps   (reference clock 234.2 ps, early)
    g_plane[5].u_status.status_returned[1]/CLK   285.7 ps (late), hold 6.8 ps   slack -61.9 ps

Clocking the port registers ahead of the mean would spare most of these buffers. It was not
tried.

Sign-off run
------------

``signoff run signoff/itm_distributor.toml -j 4`` on this layout, with the configuration of
c987f76, ended in FAIL::

    PASS  slack        36 of 36   setup +38.7 ps (SS), hold +8.7 ps (FF), both modes
    PASS  ir           2 of 2     0.31% static drop, sources on the 74 M6 pin shapes of each rail
    PASS  equiv, rtl, design, bench, coverage, corners, power, grid, macros, sdc, constrained
    FAIL  routing      4 of 13    55 router violations, 46 of them M6 shorts at x = 41 um
    FAIL  lvs          6 of 7     40 shorts, the same nets
    FAIL  drc          3 of 5     M4.S.2 (2) and V5.S.1-2-3 (1) at (42.2, 199.9) and (41.1, 201.9) um
    FAIL  clocks       8 of 10    clock slew at TT 69.6 ps (at most 60) on 75 of 6,754 pins
    FAIL  electrical   7 of 13    33 pins over the slew limit at SS, worst 0.469 ns (at most 0.32)
    FAIL  structure    5 of 6     30 unread inputs not listed
    FAIL  gatesim      0 of 24    the slice's recycle_write_room assertion from all ones

The unread inputs (the two low address bits, write data above bit 7, the slices' pad
flags) are now listed with their reasons (a392665). The gate-level runs from all ones
stopped on an assertion of the slices, which that bench simulates as RTL: with every
register at 1 the synchronized resets stay high for the first cycles, over state that no
reset has set. The bench now holds the design's assertions off until its first reset ends
(863fd82), and ``--only gatesim`` then passed 24 of 24. The clock slew comes from one leaf,
``clknet_leaf_47_clk``: its BUFx12f driver stands between the FIFOs of planes 3 and 4 and its
35 sinks, plane 4's FIFO among them, lie on both sides of the FIFO column. The worst signal
slews lie on routes that the router lengthened around the crowded crossbar region, such as
``net27361``, which runs from x = 34.7 um across the FIFO column to x = 75.8 um.

The whole run again at da02cde (``--record``, figures in runs/signoff.csv) ended in FAIL
with 22 checks passed. It failed routing, drc, lvs, clocks and electrical as above, and
structure and gatesim passed. Its mutant draw catches 26 of 30 (86.7%) and all control
mutants, and line and branch coverage of the distributor are 100%.

