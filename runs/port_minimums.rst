Partition port minimums and hold buffering
==========================================

Runs: the clock-tree stage, which repairs hold, of the distributor and the slice from the
placed databases of their kept layouts, at 6 threads, with the flow of 856a9d5. It ran
once with the constraints of f79cf1a, where every partition port had a minimum delay of 0
from its registers' mean, and once with those of ca7aeaf, where the minimums follow the
launching side as the specification's timing budgets derive them. A third run of the
distributor used the constraints of 5a969ba, which still gave the status ports their
derived −30 ps. Each run starts in a scratch build folder that holds a copy of the kept
``place.odb`` and nothing else::

    make BUILD=$SCRATCH BACKEND_THREADS=6 -o $SCRATCH/itm_distributor/place.odb \
      $SCRATCH/itm_distributor/cts_hold.rpt
    make BUILD=$SCRATCH BACKEND_THREADS=6 -o $SCRATCH/itm_slice/place.odb \
      $SCRATCH/itm_slice/cts_hold.rpt

Cause
-----

With a minimum of 0 every input was taken to change right at the partition's register
mean, and the repair padded every path up to that point plus its 12 ps hold margin. Port
registers that are clocked after the mean need the most: the worst hold path of the
distributor's tree stage ends at ``status_returned[3]`` of plane 5's status receiver,
80.1 ps short before repair. A slice's cell data, however, reaches the distributor at least
47.6 ps after the slice's mean, and with 30 ps of skew between the two still 17.6 ps after
the distributor's. The distributor's slice buses were therefore padded for data that
cannot arrive that early, and flat timing of the routed levels of 4da737d shows the excess:
the slice-to-distributor paths meet hold at FF by 112.4 to 134.5 ps (``make
flat-timing-check``, flow of 856a9d5). The other way round, a top port's data starts
12.2 ps before the top's mean and reaches a slice through one 12 ps port buffer, so it
can arrive 30 ps before the slice's mean. The routed top carries 1,093 hold buffers in
front of partition pins (``make hold-report`` of its finished database). Their nets end on
the slices' ``in_data`` pins, so they pad exactly that.

Fix
---

Each partition's ports file now sets its minimums by interface, from 25 ps on the
distributor's ``slice<s>_first`` to −47 ps on the slice's ``cell_first`` output, and its
sign-off port budgets carry the same figures. The early sign-off run passes ``sdc``,
``constrained`` and ``exceptions`` on both levels' placed DEFs with them.

The status ports could not take their derived −30 ps. The distributor has 0.465 ns inside
for them, and its tree stage ended short of hold::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    g_plane[7].u_status.bitmap[111]$_SDFFE_PP0P_/D  243.74  235.74  -8.00 (VIOLATED)
    tns min -134.5

They keep a minimum of 0, with the reason in the ports file, and the top's own repair
pads the rest on its side, where the status wires have 0.16 ns.

Hold buffers of the clock-tree stage
------------------------------------

The stage's ``RSZ-0032`` line gives the buffers it inserted. The kinds come from
``cts_hold.rpt``, which counts every hold buffer in the database, the 30 (distributor) and
2 (slice) that placement had already put in included, and follows each chain to the pin it
pads.

===========================  ===========  ===========  ===========  ===========  ===========
Figure                       Distributor  Distributor  Distributor  Slice        Slice
                             minimum 0    derived      status −30   minimum 0    derived
===========================  ===========  ===========  ===========  ===========  ===========
Hold buffers inserted        3,329        2,627        2,861        5,774        6,064
in front of register D       2,194        1,384        1,401        773          1,060
in front of scan inputs      707          708          707          4,544        4,542
in front of SRAM pins        188          178          179          431          431
in front of output ports     9            136          136          0            1
in front of other logic      259          249          467          8            11
several kinds                2            2            1            20           21
Endpoints short of hold      2,841        2,699        2,738        5,331        5,336
Hold at FF after repair      +11.95 ps    +11.95 ps    −8.00 ps     +12.04 ps    +12.01 ps
Setup at SS after repair     +9.10 ps     +9.04 ps     +5.77 ps     +46.18 ps    +33.92 ps
Cells and macros             17,353 um2   17,310 um2   17,336 um2   18,666 um2   18,708 um2
===========================  ===========  ===========  ===========  ===========  ===========

The distributor takes 702 fewer hold buffers (21%), and 810 fewer in front of register
data pins, nearly all on the slice buses. 131 of the 136 in front of its output ports
stand on ``slice<s>_backlog``, whose new minimum of −17 ps holds the backlog back for the
slices. Each slice takes 290 more, in front of its line inputs, whose minimum went from 0
to −35 ps. Over the whole subsystem that is 458 more at the partitions' tree stages
(−702 + 4 × 290), against the 1,093 that the top's line-side padding will no longer need.
That part is not shown: the top was not rebuilt on the new views. The slice's setup at SS
after the stage fell from +46.2 to +33.9 ps, and its worst path is now a line-side one
(``in_data[4]`` to ``in_data_q[4]``), which carries the new padding.

The routed layouts against the new budgets
------------------------------------------

``make port-hold`` (flow of ac50eb2) on the kept routed slice and distributor, with their
own parasitics, gives the worst hold at FF of each interface. With the constraints of
ca7aeaf every group meets hold except two outputs of the slice:

================  ===========  ===========  ===========
Ports             Minimum 0    Derived      New minimum
================  ===========  ===========  ===========
slice in_data     +35.9 ps     +0.9 ps      −35 ps
slice cell_data   +39.6 ps     +2.6 ps      −37 ps
slice reg_ack     +11.4 ps     −13.6 ps     −25 ps
slice reg_rdata   +8.8 ps      −6.2 ps      −15 ps
dist slice_data   +11.3 ps     +26.3 ps     15 ps
dist backlog      +29.2 ps     +12.2 ps     −17 ps
dist frame_go     +29.7 ps     +2.7 ps      −27 ps
================  ===========  ===========  ===========

The slice's register read data and acknowledge reach the top's stations with almost no
wire between, so the next build of the slice pads those 33 outputs.

What is left to show
--------------------

Flat timing at FF with every partition routed in place must meet hold on every boundary
with the new budgets. That needs every level rebuilt, which was not done here.
``make flat-timing-check`` now prints the worst hold at FF of each pair of levels and fails
on any negative slack, a missing pair or a pair with no path. On the routed levels of
4da737d it passes, worst top to ``u_slice3`` at +26.5 ps. It was seen to fail on the report
that flat timing wrote before this change, which has no pair table (18 faults), and on each
bad case in ``tests/cases/flat_timing``.

One full build of all three levels from synthesis with the constraints of ca7aeaf was run
by mistake in a scratch folder, with synthesis, floorplan and placement of the slice and
the top at 8 threads. Its distributor route ended with 85,286 router markers, so its
parasitics say nothing about the distributor, and it is not counted as the flat result.
Its flat check passed, worst ``u_distributor`` to the top at +39.3 ps at FF.
