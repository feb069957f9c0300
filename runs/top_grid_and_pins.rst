Top: grid vias, strap ends and edge pins
========================================

Runs: the top's layout stages in a scratch folder, against the routed slice's views and a
stand-in for the distributor (its abstract and timing views written from its placed
database, with ideal clocks), at 2 threads. The distributor does not yet route clean (see
the distributor's record), so no top run on its routed views was possible, and flat timing
across the levels was not run.

An earlier scratch run of the top, also on stand-in views, ended with 1,449 router markers:

======================== ======= ===================================================
Marker                   Count   Place
======================== ======= ===================================================
V6 cut spacing           1,428   VSS vias between M6 and M7, x = 400 to 466 um
M6 metal spacing         18      x = 5.76 um, top VSS straps against line-side wires
M5 metal spacing         3       north edge, AXI pins beside M5 strap ends
M6 corner spacing        1       keep-out edge (491.76, 168.06) um
======================== ======= ===================================================

Causes and changes:

* The M6 to M7 vias of the grid stood at a cut pitch of 0.34 um along the straps. Both the
  core and the partition grids now take 0.078 um, as the kit's V6 spacing needs.
* The top's M6 straps in the west strip ended 0.19 um short of the slices, and a line-side
  wire that meets a slice's M6 pin at the height of a strap had no room to turn. The grid
  over the partitions now has a 1 um halo, so the top's straps stop 1 um short of them.
* The AXI pins and the clock, reset and scan pins sat on M5 and M7 at the north and south
  edges, and their wires ran beside the ends of the M5 straps. They are now on M3, which
  carries no strap in the top.

In the new scratch run detailed routing ended with no marker (``route_drc.rpt`` empty).
While it ran, the last markers sat in the channel between the slices and the distributor
at mid-height (x = 380 to 400 um, y = 200 to 250 um), where the distributor's register bus,
clock, reset and scan pins face the channel, and these cleared too. None of the earlier
four kinds came back. The ECO and finish stages were not run on it.

The floorplan check on the routed scratch DEF passes the keep-out (x = 498.182 to 553.536 um,
y = 170.266 to 255.398 um, empty and covered by placement and M1 to M7 routing
blockages), the channels (11.904 um), the die aspect and the pin order. It fails the scan
chains: four of the distributor's chains and the top's own axi_clk chain read as open
after routing, where the placed DEF of the same run passed with 47 chains into the
partitions and the top's two. The stand-in distributor view has ideal clocks, and after
the clock tree the top read setup misses of over 4 ns, some on scan inputs, which the
repairs of the clock-tree and routing stages then worked on. Whether they broke the chains
or left buffer chains longer than the check follows was not looked into, and the check must
be run again on the routed distributor's views. Timing in this run means nothing for the
same reason.
