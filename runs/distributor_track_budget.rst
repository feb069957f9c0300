Distributor track budget at 52% and 45% utilization
===================================================

Runs: ``make groute`` on the distributor, commits 666c9ac to b387ec7.

At the specification's 52% starting utilization the distributor core was 79 um wide,
leaving a 31 um crossbar region west of the FIFO macros. The global route overflowed in
29,625 gcells, with M3 and M5 full at mid-height, where the four 259-bit slice buses and the
two halves of the backlog OR run north to south. Lower placement density and
routability-driven placement moved the hot spots but did not clear them.

At 45% the core is 90.2 um wide, the width the design review's R7 fix asked for. The global
route then has no overflow, and M3 and M5 are about 70% and 60% used across the crossbar
region at mid-height.

============== =========== ============== =================
Utilization    Core width  GR overflow    Mid-height M3/M5
============== =========== ============== =================
52%            79 um       29,625 gcells  full
45%            90.2 um     0              70% / 60%
============== =========== ============== =================

The distributor stays at 45%. This misses the specification's 52% and stands in
``signoff/pending`` as an open item. The cause is that the synthesized distributor
(3,552 um2 of cells) is smaller than the plan's estimate, so 52% gives a narrower core than
the 88 um that R7 found the crossbar needs.
