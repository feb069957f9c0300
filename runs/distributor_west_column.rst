Distributor: the FIFO column on the west edge
=============================================

Runs: the distributor at the specification's 52% (79.296 x 394.368 um, core 78.3 x 393.1 um)
with the west-column floorplan, from the synthesized netlist through placement and the
global route of the placement stage, in a scratch folder. The flow was that of 1e2e7ef,
with the floorplan script and the 52% setting not yet committed, and the layout stages ran
at 6 threads with placement density 0.55. The west pins were placed in two ways:

* first try: each pin on the free M6 track nearest its place, clear of the supply straps;
* second try: the same, and also clear of the heights of the FIFOs' read and write pin bands.

The column in the middle is the padded placement at 52% of the record "Distributor: cell
padding, and the markers left at the middle FIFO". That try stopped in the routing stage,
so its placement was routed again here by the global-route stage alone, at 2 threads. The
global route of the first try, run again the same way at 2 threads, wrote the same guide
file as at 6 threads (sha256 4b119e4f).

The budget of each placement came from our own script (flow/distributor_budget.py of
41f6299)::

    make distributor-budget DISTRIBUTOR_BUDGET_RUN=<run folder> DISTRIBUTOR_BUDGET_OUT=<run folder>/budget.txt

It reads the placed DEF and the guide file of the global route. The specification's
section on the distributor's track and repeater budget gives the figures of the second try
and explains how tracks and bits are counted.

Results
-------

================================  ==================  ==================  ==================
Placement and its global route    Column in the       West column,        West column,
                                  middle              first try           second try
================================  ==================  ==================  ==================
worst setup slack (ideal clocks)  +86.7 ps            +72.2 ps            +86.2 ps
cells, cell area                  31,687, 4,318 um2   32,915, 4,550 um2   33,036, 4,427 um2
M2 / M3 / M4 / M5 / M6 used       29 / 59 / 35 /      40 / 66 / 45 /      47 / 72 / 50 /
                                  46 / 43%            50 / 43%            54 / 47%
gcell edges short of tracks       202                 0                   0
tightest area                     182%                126%                142%
die above 100%                    43.6%               45.3%               55.0%
wire length                       1.132 m             1.296 m             1.432 m
bits across mid-height            2,028               1,983               1,924
mid-height, M3 beside the column  95%                 87%                 88%
mid-height, M5 beside the column  94%                 82%                 83%
mid-height, M5 over the column    54%                 31%                 21%
read band bits / tracks past      --                  87 to 101%          76 to 80%
the first strap
wires across a read band's face   --                  315 to 388          275 to 403
================================  ==================  ==================  ==================

Mid-height has 2,668 free vertical tracks in the west column (1,186 on M3 east of the
column and 1,482 on M5 across the whole width) and 2,660 with the column in the middle. The
lines of the budget for the second try at mid-height and at plane 1's face::

    mid-height    0.5-78.8     1924  1186/2175    --           1482/1632    --           2668    72%    1957     73%
    plane 1 face  297.4-344.2  650   --           648/975      --           613/732      1261    52%    1117     89%
      read band   297.4-309.7  256   --           170/256      --           152/192      322     80%    402      125%
      write band  316.9-329.1  256   --           170/256      --           165/191      335     76%    369      110%

Diagnosis
---------

The backlog takes 673 to 701 bits at mid-height against the plan's 256. In all 128 bits
synthesis built the OR of the eight bitmaps as an AND5 that takes an AND4 of planes 0 to 3
and the bitmaps of planes 4 to 7 straight from their registers. The floorplan puts a gate
with inputs from several planes into the strip of the middle one among them, so the AND5
stands at mid-height (bit 5 at y = 198.5 um) and the four southern bitmaps cross one by
one. Keeping the southern half as a gate of its own would bring the backlog to about 256
bits and mid-height to about 1,510 (56%).

In the first try, the slice bus pins of the even planes and the backlog pins of the odd
planes stood at the heights of the FIFO pin bands. A band then had 256 pin wires and up to
70 crossing wires against about 330 tracks past the first M5 strap pair, 4.8 um east of the
face. The M2-to-M5 via stacks under every M5 strap take the M4 tracks within 48 nm of a
rail, so only about 170 of a band's 256 M4 tracks run on. The second try cleared the pins
from the bands, which brings the bands to 76 to 80% by bits. The global route of the second
try is worse as a whole, though. The wire is 10% longer, 55.0% of the die is above what
detailed routing can fill (45.3% in the first try), and the read bands still carry 275 to
403 wires on the face line. Of the 402 at plane 1's read band, 120 are slice bus wires that
the router took down over the column on M5 and out east through the face. The second try
also moves 1,202 of the 1,653 west pins more than 5 um from the slice pins they face (at
most 20.6 um, slice 1's backlog), so the top's channel takes up to 98 jogs side by side at
one height.

Of the 1,653 west pins, 67 in the first try and 28 in the second sit on M6 tracks 0.195 to
0.229 um from the centre of a 0.288 um strap. The pin placement keeps 0.192 um, which gives
the 32 nm minimum spacing, but the tech LEF's spacing table asks 72 nm beside a shape wider
than 33 nm, so a wire that runs along the strap needs 0.232 um. The pin shapes end 0.4 um
before the straps begin, so each of these wires must leave its track near the edge.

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

This record stops at the global route of the placement stage. The routing stage, detailed
routing and timing on routed wires of the west column are not part of it. The repeater
figures were not compared with the repair buffers of a routed database. The budget counts
the nets of the placed design after its repair, so a bit split by a repeater can count
twice at a cut, and it leaves M2 out.
