Distributor at 52%: three places for the FIFO column
====================================================

The distributor was laid out at the specification's 52% starting utilization (79.296 x
394.368 um, core 78.2 x 393.1 um) with its eight FIFO macros in one column, in three
floorplans. Only the third routes.

=============  =========  ===================================  ======================
Floorplan      FIFO pins  Logic beside the column              Furthest stage reached
=============  =========  ===================================  ======================
column in the  west       crossbar in 29 um west, link and     global route after the
middle                    status strips in 14 um east          clock tree, overflow
west column    east (MY)  crossbar, link and status strips     detailed route,
                          in 44 um east                        136,222 markers
east column    west (R0)  crossbar, link senders and status    routed, 0 markers
                          receivers in 44 um west, no regions
=============  =========  ===================================  ======================

The east column is the floorplan of ac6e4ff, and 1968855 sets the distributor back to
52%.

Runs
----

* Column in the middle: the padded placement at 52% of the record "Distributor: cell
  padding, and the markers left at the middle FIFO". Its routing stage stopped at the
  global route. For the budget its placement was routed again by the global-route stage
  alone, at 2 threads.
* West column: the floorplan script was never committed. Its runs used the flow of their
  time (1e2e7ef to 7a5f0bc) with that script, and where said the plane budgets, in a
  working tree, on a synthesized netlist of 20,054 cells, with the layout stages at 6
  threads and placement density 0.55. The
  west pins were placed in two ways. In placement A each pin takes the free M6 track
  nearest its place, clear of the supply straps. Placement B also keeps the pins off the
  heights of the FIFOs' read and write pin bands.
* East column: ``make`` at 1968855, from synthesis to the routed database, with the
  distributor's layout stages at 6 threads. Its placement was routed again by the
  global-route stage (flow/groute.tcl) at 3 threads to get a guide file. An earlier run of
  the same floorplan before it was committed, at 3 threads, reached the routing stage.

The budget of each placement came from our own script::

    make distributor-budget DISTRIBUTOR_BUDGET_RUN=<run folder> DISTRIBUTOR_BUDGET_OUT=<run folder>/budget.txt

with flow/distributor_budget.py of 41f6299 for the column in the middle and the west
column, and of 9d5edbb for the east column. It reads the placed DEF and the guide file of
the placement's global route. The specification's section on the distributor's track and
repeater budget explains how tracks and bits are counted.

Column in the middle
--------------------

The crossbar stood in the 29 um of rows west of the column, and the read data, the plane
bitmaps and the OR results crossed the column on M6 to and from the link and status
strips east of it. The global route of the placement was 202 gcell edges short, with M3
and M5 beside the column at 95% and 94% at mid-height and 489 nets crossing in the 11.9 um
band of the control pins. After the clock tree it was 1,359 edges short, and the route
stopped there::

    [INFO GRT-9011] Tightest area (30.8, 199.5) (33.1, 201.8) um: 327% of what detailed routing can fill; 45.9% of the die is above 100%.
    [ERROR GRT-0116] Global routing finished with congestion. ...

West column
-----------

Mirroring the column onto the west edge left only the pins to cross it, at about a third
of the M6 tracks, and the global route of both placements had no overflow. Two things
were short there. First, the backlog took 673 to 701 bits at mid-height against the
plan's 256. In all 128 bits synthesis built the OR of the eight bitmaps as an AND5 that
takes an AND4 of planes 0 to 3 and the bitmaps of planes 4 to 7 straight from their
registers. The AND5 stood at mid-height (bit 5 at y = 198.5 um), so the four southern
bitmaps crossed it one by one. Second, a pin band has 256 pin wires and only about 330
tracks past the first M5 strap pair, 4.8 um east of the face, because the via stacks
under every strap take a third of the M4 tracks. In placement A the slice bus pins of the
even planes and the backlog pins of the odd planes stood at the band heights (87 to 101%
of the tracks past the strap). Placement B cleared the bands by bits (76 to 80%), but the
router then took slice bus wires down over the column on M5 and out east through the
faces (120 of the 402 wires across plane 1's read band), and the die as a whole was
fuller.

Of the 1,653 west pins, 67 in placement A and 28 in B sat on M6 tracks 0.195 to 0.229 um
from the centre of a 0.288 um strap. That gives the 32 nm minimum spacing, but the tech
LEF asks 72 nm beside a shape wider than 33 nm, so a wire along the strap needs 0.232 um.
The fifth run below keeps every pin clear by that spacing.

After the clock tree every run was short of tracks at the FIFOs' east faces, where the
west pins' wires leave the macros beside the pin bands (x = 32.5 to 33.6 um in the
congestion report). Placement A' is A spread again, with 384 pins moved by up to 1 um, and
the plane budgets are those of ede2fd4 (links 375 ps inside, status 420 ps):

===========  =============  ==================  ========================  ==================
Placement    Port budgets   Gcell edges short   Tightest area             Die above 100%
===========  =============  ==================  ========================  ==================
A            earlier        89                  147% at (30.8, 167.6)     50.2%
A'           earlier        121                 143% at (30.8, 275.9)     46.8%
B            earlier        129                 151% at (30.8, 167.6)     47.8%
B            plane          211                 155% at (30.8, 118.6)     57.2%
===========  =============  ==================  ========================  ==================

A fifth run (placement A', every pin clear of the straps, plane budgets) let the global
route finish with its overflow (34 edges) and went on to detailed routing, which began
with 254,757 markers and rested at 136,222::

    [WARNING GRT-9012] 57% of the die asks for more than detailed routing can fill, up to 155% near (30.8, 118.6) um. With 53117 tracks over 115% and 211 gcell edges short of free tracks (1.0 tracks a crowded gcell), it is unlikely to close ...
    [INFO GRT-1286] Routing has little room in the area from (33.1, 110.6) to (79.3, 160.2) um: 4174 nets must cross its edge, and at these settings the router counts 4970 tracks across it.
    violation type: Horizontal congestion
            comment: capacity:9 usage:12 congestion:3
            bbox = (32.4900, 169.8600) - (33.0600, 170.4300) on Layer -
    [WARNING DRT-9910] 136222 violations are left after 3 rounds; this layout does not close.
    [INFO DRT-9984] Why: 42308 nets met in far more places than rounds can part.

The first two lines and the congestion entry are from the run of placement B with the
plane budgets, the last two from the fifth run.

East column
-----------

The cause in both earlier floorplans was the same: many wires had to cross the macro
column and come out at a pin face or beside it, next to the 521 pin wires of each FIFO.
The fix turns the column round. It stands flush with the east edge in R0, with its pins
facing west, and the crossbar, link senders and status receivers all stand in the rows
west of it. Only each plane's 130 link bits and 32 status bits cross its macro, on M6, and
they come out at the die edge, where nothing else runs. The crossbar gets every row of the
core, and the slice pins enter those rows directly.

The budget finds 162 bits a plane band against 605 to 621 free M6 tracks (26 to 27%), and
1,639 bits at mid-height (62% of the tracks). The backlog takes only 252 bits there,
because the bitmap registers are no longer held in strips: the placer gathers those of
planes 0 to 3 at y = 168 to 224 um and those of planes 4 to 7 at y = 103 to 137 um. The
status wires are longer for it, up to 245 um from a pin to its farthest bitmap register,
which leaves 130 ps of their 420 ps. The placement's worst setup paths are those bitmap
registers of plane 0 (+69.1 ps with ideal clocks).

The global route after the clock tree cleared its overflow in four rounds, and detailed
routing chose the start that leaves fewer markers and ended with none::

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 1 edges short of tracks.
    [INFO GRT-9011] Tightest area (29.6, 104.9) (31.9, 107.2) um: 121% of what detailed routing can fill; 29.8% of the die is above 100%.
    [INFO DRT-9986] Routing starts with dear conflicts: that left 27815 violations, and cheap ones left 79541.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO RCX-0910] Routed: setup slack 32.273, total 0.000, hold slack 8.867, pins at or over limits 8.
    [INFO RCX-0911] Round 1 kept: setup slack 32.273, total 0.000, hold slack 8.867, pins at or over limits 0.

The earlier run of this floorplan at 3 threads had +58.5 ps at placement, a global route
after the clock tree with no overflow and +25.5 ps after repair, and ended during
detailed routing.

Results
-------

Placement and its global route (placement stage). The figures of the west column were
first recorded at 4cfae85. The east column's come from its own synthesized netlist
(20,443 cells, with the plane budgets):

================================  ==================  ==================  ==================  ==================
Placement and its global route    Column in the       West column, A      West column, B      East column
                                  middle
================================  ==================  ==================  ==================  ==================
worst setup slack (ideal clocks)  +86.7 ps            +72.2 ps            +86.2 ps            +69.1 ps
cells, cell area                  31,687, 4,318 um2   32,915, 4,550 um2   33,036, 4,427 um2   31,022, 4,305 um2
M2 / M3 / M4 / M5 / M6 used       29 / 59 / 35 /      40 / 66 / 45 /      47 / 72 / 50 /      22 / 54 / 29 /
                                  46 / 43%            50 / 43%            54 / 47%            33 / 25%
gcell edges short of tracks       202                 0                   0                   0
tightest area                     182%                126%                142%                121%
die above 100%                    43.6%               45.3%               55.0%               28.4%
wire length                       1.132 m             1.296 m             1.432 m             0.867 m
bits across mid-height            2,028               1,983               1,924               1,639
mid-height, M3 beside the column  95%                 87%                 88%                 79%
mid-height, M5 beside the column  94%                 82%                 83%                 76%
mid-height, M5 over the column    54%                 31%                 21%                 9%
read band bits / tracks past      --                  87 to 101%          76 to 80%           89 to 93%
the first strap
wires across a read band's face   --                  315 to 388          275 to 403          278 to 307
================================  ==================  ==================  ==================  ==================

Routing stage:

=======================================  ====================  ====================  ======================
Routing stage                            Column in the         West column,          East column, 1968855
                                         middle                five runs
=======================================  ====================  ====================  ======================
global route after the clock tree        1,359 edges short     89 to 211 edges       no overflow
                                                               short
setup after repair, global-route wires   --                    --                    +24.8 ps
detailed route                           not run               136,222 markers       0 markers
                                                               (overflow allowed)
routed setup at SS, hold at FF           --                    --                    +32.3 ps, +8.9 ps
slew, capacitance, fanout violators      --                    --                    0
=======================================  ====================  ====================  ======================

The east column's read bands are fuller by bits than those of placement B (89 to 93%),
because 43 plane bits cross the macro at each band's height, but the global route puts at
most 307 wires across a band's face against up to 403, and the route closes.

Repeaters
---------

The repeater figures of the budget use a stage model (table delay of ``BUFx4_ASAP7_75t_R``
into a lumped load, plus the wire's Elmore delay). As a check, a chain of four such buffers
with 140 um of M5 between them, each wire as 20 RC segments in a parasitics file, was timed
at SS in a scratch folder. The timer gives 97.5 ps of cell and 30.9 ps of wire a stage,
128.4 ps in all, against 140.4 ps from the model, so the model is about 9% pessimistic. It
was not committed.

What was not run
----------------

The column in the middle was not taken past its global route at 52%. Of the west column,
only the fifth run reached detailed routing, and none was timed on routed wires. The east
column's routed timing is the router's own extraction; sign-off timing and the checks
between levels on this layout are not part of this record. Its budget was counted on a
guide file made at 3 threads, while the layout ran at 6. The repeater figures were not
compared with the repair buffers of a routed database. The budget counts the nets of the
placed design after its repair, so a bit split by a repeater can count twice at a cut, and
it leaves M2 out.
