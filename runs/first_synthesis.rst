First synthesis of every level
==============================

Run: ``make synth`` at commit a24c68c (slice RTL of c60d50b), SS libraries, RVT first, at 1.25 ns.

We synthesized all three levels at full size to check the planned cell counts and the
choice of ``CELL_DEPTH`` = 512 before any floorplan was drawn.

================ ========== ======= ======= ================ ======================
Level            Cells      Flops   Macros  Synthesis limit  Plan
================ ========== ======= ======= ================ ======================
itm_slice        29,607     10,148  10      66,000           22,000, 7,800 flops
itm_distributor  20,305     6,807   8       57,000           19,000
vervain_itm      1,880 own  708     0       36,000           12,000 own
================ ========== ======= ======= ================ ======================

The synthesis limit is 1.5 times the locked ``cells`` figure of each level.

The slice came out 35% over the plan and its flops 30% over, mostly the queue table
(128 entries of 53 bits), the select snapshot and the ingress and output registers. With
the kit's usual bar on the smallest-drive cells the slice was 44,355 cells on the RTL of
that day; allowing them and synthesizing at high effort gave 36,474, and the RTL's own
clock gates per queue-table field brought it to 29,607. The top's own logic is small,
because its planned 12,000 cells were mostly port buffers and repeaters, which layout adds.

``CELL_DEPTH`` = 512 fits: the derived slice is 371.7 x 91.0 um against the plan's 360 x 88,
and the die 553.5 x 425.7 um against 538 x 414 (``build/flow/sizes.tcl``, written by
``flow/sizes.py``).

Because the flop counts moved, the scan chains went from 8 to 10 per slice and from 6 to 7 in
the distributor, keeping each chain at about 1,000 flops.
