Distributor: read side moved east of the FIFO column
=====================================================

Runs: the distributor from synthesis of the current RTL through the global route of the
routing stage, at 8 threads for placement and 4 after it, in scratch folders.

The routed distributor of the previous floorplan failed its first global route after the
clock tree (GRT-0116), with 135 gcell edges short of tracks, and detailed routing stopped at
205,641 violations with setup at -307 ps on the FIFO ``wd_in`` pins. The global route of
the placement stage had reported no overflow, which was read as a clean track budget.

Why the two global routes differed
----------------------------------

Both runs route M2 to M6 with no layer adjustment and the same 27,276 blockages. The two
logs agree on how full the die is, and only the overflow counter told them apart::

    placement  GRT-9011 Tightest area (42.2, 144.8): 128% of what detailed routing can fill;
               33.7% of the die is above 100%.    overflow 0 after 18 rounds, 35,999 nets
    routing    GRT-9011 Tightest area (41.0, 248.5): 150% of what detailed routing can fill;
               34.3% of the die is above 100%.    overflow 135 edges, 40,022 nets

The placement route runs with ``-allow_congestion`` and ends on a zero overflow count, but
a third of the die was already beyond what the detailed router can fill. The routing
stage adds the clock tree (370 clock nets) and about 4,000 repair buffers, which tipped
the last 135 edges over, and it stops at any overflow. The overflow count of the placement
route is therefore no measure of routability here; the fill figure of GRT-9011 is.

Where the tracks went
---------------------

The guides were counted per gcell column (0.57 um) over the height of planes 1 to 6.
West of the FIFO column every layer was about 70% used, and the last gcell in front of
the pin faces (x = 41.0 um) had only M6 left, at 9 tracks a gcell row. Of the 1,789 nets
that crossed that face on M6, traced back to their registers:

========================== ===== =================================================
Source                     Nets  Reason
========================== ===== =================================================
crossbar ``data_q``        577   vertical slice buses spilling onto M5 over the FIFOs
plane bitmap registers     366   every plane's bitmap crossing west to the OR
link data registers        314   link registers placed west, sent back east to the pins
FIFO ``rd_out``            66    read data to the stage register
========================== ===== =================================================

The placement put 3,300 of the link senders' registers and most of their logic in the
10 um in front of the pin faces, because the read data pins are there. The read data then
went west, and the link data came back east across the macro. The 522 pins of each FIFO
take every M4 track of its west edge in two 12 um bands (``rd_out``, then ``wd_in``), and
cells stood right up to that edge.

Changes
-------

* Each plane's link sender joins its status receiver in the strip east of its FIFO, as the
  plan places the link register. Logic that feeds only a strip's registers joins that
  strip, so the link multiplexer follows its registers. The read data now crosses the
  macro once, on M6.
* The OR of the plane bitmaps stays in the strips: a gate whose inputs come only from
  bitmap registers goes to the strip of the middle plane among them (256 gates). Only the
  two halves of the OR cross to the backlog registers.
* A placement blockage keeps cells 3 um clear of each pin face, beyond the 1 um halo, and
  stops short of the row-end tap. The first version covered the taps and failed
  ``check_placement`` (DPL-0033 on 1,392 end caps).

Results
-------

======================================= ========== ========= ========= ===============
Run                                     Place WNS  Die >100% Tightest  Routing overflow
======================================= ========== ========= ========= ===============
previous floorplan (placement route)    +110.9 ps  33.7%     128%      0
previous floorplan (routing stage)      --         34.3%     150%      135 edges
link senders east, 3 um face keep-out   +138.1 ps  30.3%     136%      11 edges
same at placement density 0.40          +32.7 ps   30.1%     136%      not run
link senders and bitmap OR east         +157.6 ps  29.0%     136%      0
======================================= ========== ========= ========= ===============

With the read side east, the routing-stage global route ends with no overflow on any layer,
and the router rates the die as one that most often closes (no gcell edge short of free
tracks) where it rated the old one unlikely to close. Lower placement density moved
nothing but timing, so it was dropped.

Timing after the global route
-----------------------------

The first global route of the routing stage read -912.8 ps at ``g_plane[0]`` ``wd_in[219]``
and -211.4 ps after the stage's repair. The path runs from a slice bus register
(``u_crossbar.data_q[731]``) through 300 um of vertical bus, on repeaters sized for the
placement estimate (``HB1xp67``, ``INVxp33``). Traced net by net, a 13 um hop between two of
them carried 15.5 fF, about 90 um of wire: the global routes detour round the crowded
crossbar region. The repair itself met its own estimate (+12.3 ps), but the nets it changed
came out longer again when they were routed at the end of the round. A second and third
round of repair and incremental routing took the same database from -211.4 to -245.2 and
then to +28.9 ps with hold at +12.5 ps, so the routing stage now runs up to three more
rounds while setup or hold fails. The slice meets both after the first round and is not
changed by it.

Detailed routing
----------------

With no overflow and timing met at the global route (+28.9 ps setup, +12.5 ps hold), the
distributor went to detailed routing. The router's count fell from 163,621 to about 23,000
in ten rounds and then stopped falling, and the router gave up::

    [WARNING DRT-9910] 23442 violations are left after 10 rounds; this layout does not close.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (25578 to 23213 in 16 passes).

On the extracted wires setup is +29.95 ps and hold +7.83 ps, so timing is met, but the
layout is not clean. Nine in ten of the markers lie within 20 um west of the FIFO faces
(x = 25 to 45 um), and most of those at mid-height (y = 150 to 250 um), on every layer from
M2 to M6. Cell density there reached 68% in one 5 um column, over half of it repair
repeaters and hold buffers, while the western half of the crossbar region stood under 10%.

Two further tries did not help:

=============================================== ============ =======================
Try                                             Die >100%    Router markers
=============================================== ============ =======================
as above (read side east, 45%)                  29.0%        23,438, router stopped
plus a 40% density cap on the crossbar region   26.8%        27,745 after 12 rounds
read side east at 40% utilization (100.0 um)    22.4%        59,170 after 8 rounds
read side east, SRAM clock leaves of their own  30.9%        2,749, router rests
as the last, cells 12 um clear at mid-height    --           65,961 after 9 rounds
=============================================== ============ =======================

The clock-tree change that gives each SRAM clock pin a leaf of its own (made for the
slice's clock slew) also changed the distributor, whose eight FIFO clock pins had shared
leaves. On the same floorplan the detailed router then fell from 58,888 to 1,241 markers
in ten rounds and rested at 2,749 after 24::

    [WARNING DRT-9976] 3 start(s) in a row left 2749 violations or more, and the router rests.

Timing on that route's extracted wires is met, +14.5 ps setup at SS and +12.2 ps hold at
FF, on 17,689 um2 (cells 5,240 um2 and macros, 50% of the core). Most of what is left lies
at mid-height in front of the FIFO faces (x = 20 to 50 um,
y = 175 to 225 um), where the register bus, clock, reset and scan pins enter the west edge
and the register slave, the scheduler and the crossbar selects gather, and most of it is
end-of-line keep-out on M2 to M5 and shorts on M6.

The density cap spread the crossbar cells evenly (10 to 21% in every column) but added
wire, and the count did not fall faster. It was taken back. At 40% utilization the
distributor is 100.0 x 404.4 um and the die 559.5 x 430.3 um. Its global route was better
and met timing after the repair rounds (+19.5 ps setup, +12.3 ps hold), but its detailed
routing fell no faster than at 45%, with the markers in the same place in front of the
faces. It was stopped after 8 rounds. It ran with the earlier clock tree, so it compares
with the first row, not the last, and a wider crossbar region alone did not make the
distributor route there.

What is still open
------------------

The distributor does not route clean yet, so it has no extracted views and the top could
not be routed on them. Every layer of the crossbar region west of the FIFOs is about 70%
used, mostly by the 1,024 bits of the four slice buses, which reach all eight planes and
so run the full height, and the multiplexers that take them sit in front of the pin faces.
The last markers gather at mid-height, where the control logic joins that crowd. Keeping cells
12 um clear of the faces over the middle 60 um of height (last row of the table) did not
help: the router's count fell more slowly than without it, so the run was stopped and the
blockage taken back. What is left is a register stage on the slice buses per
half of the column, which changes the RTL and adds one edge to the cell latency (6 of
the bound of 8), and is for the plan to decide.
