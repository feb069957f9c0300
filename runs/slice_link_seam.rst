Slice rebuilt on the current RTL, link SRAMs apart
==================================================

Run: ``make`` of the slice from synthesis to its views at 8 threads, then
``signoff run signoff/itm_slice.toml --only slack,electrical,clocks,routing``. The RTL is
that of the descriptor path through the queue table's head and the chase's link words.

The previous routed slice had two DRC markers, both on M4 where the two link SRAMs abut::

    Metal Spacing  net:VDD net:VSS         (240.294, 42.528) - (249.128, 42.576) on M4
    Metal Spacing  net:_10183_ inst:...gen_bank[0].u_link.u_macro
                                           (249.152, 42.576) - (249.176, 42.624) on M4

Each ``fakeram7_256x34`` has 0.096 um supply rails on M4 along its top and bottom edges.
Abutted, the lower macro's top VDD rail and the upper macro's bottom VSS rail stand
0.048 um apart, and M4 wider than 0.025 um needs 0.072 um to its neighbours. A wire
reaching the lowest pin of the upper macro met the same edge.

The upper link SRAM now stands 0.192 um (four M4 tracks) above the lower one, which keeps
both on the pins' 0.048 um grid. The floorplan check still takes the two as one stack flush
with the south core edge: it allows up to 0.27 um between them.

======================== ============== ===============
Figure                   Before         After
======================== ============== ===============
Synthesized cells        29,617         29,566
Placement setup (ideal)  --             +75.8 ps
Setup after route (SS)   +44 ps         +64.2 ps
Hold after route (FF)    +9 ps          +8.1 ps
Setup after extraction   --             +63.8 ps SS, +240.9 ps FF
Hold after extraction    --             +15.1 ps SS, +8.1 ps FF
Router DRC markers       2              0
Antenna, wiring faults   0, 0           0, 0
Area (cells and macros)  --             18,839 um2, 57% of the core
======================== ============== ===============

The worst setup path after extraction ends at ``in_first_q``, and the worst hold path at the
scan input of ``u_queue_table.gen_entry[25].desc[12]``. Floorplan to views take about three
minutes on 8 threads, and the ECO stage found nothing to repair.

Clock slew at TT
----------------

The first sign-off run of the rebuilt slice passed slack, electrical and routing, and
failed the clock check::

    FAIL  clocks  fail slew/func/TT: 83.126 ps (at most 60),
                  u_frame_builder.new_head_desc[18]$_DFFE_PP_/CLK; 237 of 10148 pins over

The clock-tree script holds the SRAM clock pins out of the tree and hangs each one on the
nearest ungated register leaf afterwards. A ``fakeram`` clock pin is 25 fF, as much as 40
register pins, and two of them had landed on the same ``BUFx6f`` leaf, which also drove 22
registers at the top of an SRAM channel. A first try bounded the sink clusters to 40 um,
which was the wrong cause: the slew rose to 125.9 ps on the same leaf, and the
distributor's detailed routing got worse, so it was taken back. Now each leaf takes one
SRAM at most, and its driver is resized to ``BUFx12f``.

Line-side pins on M4
--------------------

A try with the line-side pins on M4 alone, to keep wires off the top's M6 straps at the
west edge, moved placement enough that the first global route of the routing stage
overflowed 441 gcell edges at the south end of the fourth SRAM pair's channel. That change
was taken back. The top's straps now stop short of the partitions instead.

Sign-off
--------

``signoff run signoff/itm_slice.toml --only slack,electrical,clocks,routing``:

=========== ======= =====================================================
Check       Result  Note
=========== ======= =====================================================
routing     PASS    6 of 6 items
electrical  PASS    13 of 13 items
slack       PASS    36 of 36 items, SRAM paths are estimates (typical views)
clocks      PASS    10 of 10 items
=========== ======= =====================================================

Sign-off reads setup slack +76.3 ps and hold slack +4.7 ps, and 584,040 um of signal wire.
The run took 14 minutes. The other checks (bench, equivalence, DRC, power, IR and the
rest) were not part of this run.
