Frame schedule: a limiting plane's room in turn
================================================

A plane whose link credit limits the frames could shut a busy line out for good. With
plane 0 holding one cell for the link and freeing it 5 cycles after its last link beat,
and lines 0 and 2 each offering a cell every two cycles, one line took every cell and
the other none, its ``in_ready`` low for as long as the run lasted. f5e79ae mends
``frame_scheduler``, and the distributor and the top were laid out again on it (commit
c5bf29b for the layouts, which later commits leave unchanged) and signed off at every
level.

Cause and fix
-------------

``frame_go`` was first come, first served: a frame start took the room that the limiting
plane had freed if the room was there, and nothing recorded a slice that had been
refused. Idle frames promise a cell to every plane as well, for about 22 cycles. With a
steady drain the freed room always fell at the same point of the four-slice rotation, so
the same slices took it every period and the refused slice never found it. Plane 0's
signals repeated every 16 cycles: at slice 0's frame start its FIFO held 28 cells with 4
promised, and at the other slices' starts 27 with 3 or 4 promised.

``frame_scheduler`` now keeps a one-hot register of the slice owed a frame. The first
slice refused for room while none is owed becomes the owed one, every other slice's
``frame_go`` stays low until it has been granted, and it is granted at its first frame
start with room. Promises and their release are unchanged, so no plane FIFO can overflow.
The rule and its bound (at most three frames of other slices, none twice, between a
slice's refusal and its grant) are in the interface document, section "Frame schedule".

Tests
-----

The distributor's unit testbench (``make distributor-unit``) gained planes that free each
cell a fixed time after its last link beat and return its credit in that cycle, four runs
with one plane limiting the frames, and a check at every frame start that fails when a
refused slice sees another slice granted twice. Each run settles for 1,500 cycles and
counts each slice's cells over the next 3,000; every busy slice must take at least half
the cells of the busiest. Cells taken by slices 0 to 3 (``-`` for an idle slice):

==============================================  =======================  =======================
Case                                            scheduler of 180ed59     scheduler of f5e79ae
==============================================  =======================  =======================
plane 0 holds 1 cell, frees it after 5 cycles   1,496 / - / 0 / -        752 / - / 752 / -
same, after 8 cycles, slices 0 to 2 busy        0 / 1,496 / 0 / -        504 / 504 / 496 / -
same, after 21 cycles, all slices busy          0 / 0 / 0 / 752          184 / 184 / 192 / 192
plane 6 holds 2 cells, frees them after 5 to 8  0 / 1,496 / 1,504 / 0    744 / 744 / 752 / 752
frame-start check                               3,410 errors             0
==============================================  =======================  =======================

The old scheduler's runs used the new testbench with 180ed59's ``frame_scheduler.sv`` in
place, in Verilator. The new scheduler's figures are the same in Verilator and in the
four-state simulator (``make distributor-unit``).

At the top's ports the case of the first paragraph was run once with a scratch testbench
that is not part of the project: its own plane models (plane 0 answering credit 1, the
others 64, cells freed a fixed time after the fourth link beat) and lines offering a cell
every two cycles, counted over cycles 4,100 to 7,099:

==========================================  ==========================  ==========================
Case                                        RTL of 180ed59              RTL of f5e79ae
==========================================  ==========================  ==========================
plane 0 frees after 5 cycles, lines 0, 2    1,500 / - / 0 / -           748 / - / 750 / -
plane 0 frees after 8 cycles, lines 0 to 2  0 / 1,500 / 0 / -           498 / 500 / 502 / -
==========================================  ==========================  ==========================

The reference model follows the same rule, and its test over 21 cases of a limiting plane
(``make model-test``) fails 9 of them on the first-come model, 8 with a busy slice that
takes no cell. The subsystem bench (``make bench``) passes its twelve runs on f5e79ae, among them the
backlog run's third round with its FIFO levels, at 500 cells per kcycle per slice.
``make latency`` gives a cell latency of 5 cycles (bound 8) and a backlog latency of 3
(bound 4). The frame and credit model takes frame starts in turn with the owed slice and
asserts the wait bound, and a new run with first come, first served fails it in 717
states (model checking document, Frame and credit model).

Layout
------

``make -j2 signoff-layouts`` built every level from RTL. The slice's final DEF is byte for
byte that of release 1.2 (a8c49803af91). The distributor and the top changed.

The distributor's global placement took four routability rounds where 1.2's took three,
and its wire grew accordingly. A build of 180ed59's distributor to placement in a scratch
folder gave the comparison:

======================================  ===============  ===============
Distributor                             180ed59          c5bf29b
======================================  ===============  ===============
routability rounds                      3                4
HPWL after global placement             647,096 um       735,755 um
wire after routing                      783,462 um       908,222 um
route stage, markers left               --               8,407
timing ECO's route, markers left        --               0
======================================  ===============  ===============

The route stage ended with 8,407 markers, most of them at ``(0-14, 272-279)`` um at the
west edge ("more nets than tracks"), where global routing had asked for 131% of what
detailed routing can fill. The timing ECO's route started from 1,318 markers and left 0.
180ed59's route stage was not run this time, so its marker count is not known here.

The finish stage then stopped at the placement check: a spare flop stood against a fixed
cell with no free site between them, inside the distributor's one-site padding
(``DPL-0033``). c5bf29b widens fixed cells by the padding in flow/spares.tcl, and the
finish stage placed 21 groups and routed them with 0 markers. The slice and the top have
no padding, so their spares did not move.

Sign-off
--------

Runs of ``signoff run signoff/NAME.toml`` on the layouts of c5bf29b, in the build folder
of the checkout that made them (not a fresh clone). The distributor ran first with
``--record`` and failed only ``rebuilt``, because its committed Liberty views were still
those of 1.2; with the views of e7c33b9 committed its second run passed. The top's first
run with ``--record`` renewed its rows of runs/signoff.csv and passed 30 checks with the
record not judged, and its second run (at 2f54982, 40 min 40 s) judged the record too::

    SIGNOFF PASS itm_slice: 29 passed; not applicable: frozen, antenna, levels, goals, faults
    SIGNOFF PASS itm_distributor: 30 passed; not applicable: frozen, antenna, levels, goals
    SIGNOFF PASS vervain_itm: 31 passed; not applicable: frozen, antenna, faults

DRC ran on the windows that the command draws, and the others were not checked: 473 of
the top's 2,365, 64 of the distributor's 320 and 69 of the slice's 342.

A first top run was stopped by the machine running out of memory while three sign-off
runs and a layout build shared it, and was run again alone.

===================================  ============  ============  ============  ============
Figure                               distributor   distributor   top 1.2       top
                                     1.2           c5bf29b                     c5bf29b
===================================  ============  ============  ============  ============
setup at SS                          +29.2 ps      +22.1 ps      +65.9 ps      +64.3 ps
hold at FF                           +9.6 ps       +6.9 ps       +6.5 ps       +5.9 ps
clock slew at TT (limit 60 ps)       41.2 ps       41.6 ps       34.2 ps       29.2 ps
power at the workload                60.3 mW       61.7 mW       285.6 mW      287.2 mW
                                                                 (block)       (block)
static drop                          0.23%         0.23%         0.32%         0.34%
cells after routing (top: own)       32,817        34,699        9,100         9,121
SLVT share                           5.6%          5.9%          0.2%          0.2%
wire                                 0.78 m        0.91 m        0.23 m        0.23 m
router markers, DRC                  0, 0          0, 0          0, 0          0, 0
mutants caught, all and control      93.3%, 95%    93.3%, 95%    96.7%, 90%    96.7%, 90%
===================================  ============  ============  ============  ============

The slice's run gives its 1.2 figures again (+31.1 ps, +6.5 ps, 46.5 ps, 55.5 mW, 0.55%).
The project's own checks on these layouts: ``make signoff-floorplan`` passes at every level
(distributor 52.30% at the start), ``make flat-timing-check`` passes with +68.8 ps setup at
SS and +27.1 ps hold at FF at the worst boundary and +20.2 ps and +7.9 ps over all paths,
``make level-checks`` passes (every view within 2.5 ps of its timer, the top's plane link
arcs within 2.7 ps of flat timing, 3,978 budget pairs met), and the scan shift and the
X-after-reset checks pass with their broken copies failing.

What was not run
----------------

The top-level testbench's files are locked, so the case above is tested at the
distributor's ports, not in ``make bench``. The scratch testbench at the top's ports is
not in the project. The layout's larger wire was not tried away: the rounds of a timed,
routability-driven global placement follow small netlist changes, and no setting was
changed for it.
