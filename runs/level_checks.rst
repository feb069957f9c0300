Hand-off and the checks between levels
======================================

Runs: ``make handoff level-checks integration-tables-check`` at fe0e45c, and
``make level-checks`` again at 4596a19 for the summary below, on the slice routed at
4b568b7, the distributor at 394ae61 and the top at 4da737d (``HANDOFF_LAYOUT_itm_slice``
and so on set to those commits), four threads. The top's own SS, TT and FF views and its
abstract were written for the first time, by the timing-views rule, from the top's layout
of 4da737d. The whole run took 52 s.

The hand-off passed: 32 files, each listed in the manifest with its size and sha256, 1.2 GB
in all. The pin order and scan chain tables that the notes carry match the routed layouts.
Both checks between the levels fail, on faults of the views and of the budgets, not of the
timing: flat timing of the same layouts meets every boundary check (+44.0 ps setup at SS,
+26.5 ps hold at FF, the top's route record).

Views against their layouts
---------------------------

``make port-timing`` compares every port arc of each view with the timer on the level's
routed netlist and parasitics, at the view's own conditions (zero slews, 4 fF on every
output, the delay arcs with the 5% derates that the level above applies), within 5 ps::

    worst difference, view less timer (ps), and arcs over 5 ps
    corner     arcs     setup      hold      late     early   setup   hold   late  early
    itm_slice
    SS         2884     +0.01     -0.01    -17.37    -16.71       0      0    287    292
    TT         2884     -0.01     +0.00    -14.53    -13.63       0      0    250    250
    FF         2884     +0.01     +0.00    -13.25    -12.36       0      0    135    135
    itm_distributor
    SS        11664     +1.01     +0.00    -26.02    -23.78       0      0   1998   1995
    TT        11664     +0.77     -0.01    -24.07    -22.10       0      0   1616   1624
    FF        11664     +0.49     -0.01    -23.06    -21.18       0      0   1127   1119
    vervain_itm
    SS        10168     +0.74     -0.01   +385.87    -16.59       0      0   1612   1760
    TT        10168     +0.62     -0.01   +220.34    -10.43       0      0    663    771
    FF        10168     +0.48     +0.01   +139.24     -8.09       0      0    115    120

Every setup and hold arc matches within 1.01 ps. The clock-to-output arcs of every level
come out early, by up to 17.4 ps in the slice and 26.0 ps in the distributor at SS. For
the slice's outputs the shortfall follows the wire from the last buffer to the pin
(correlation 0.90): ``cell_data[95]`` has 13.7 ps on that wire and the view is 17.4 ps
short, ``cell_data[5]`` has 0.4 ps and matches within 0.1 ps. The view writer seems to
time the port's own net without its resistance, so the view is optimistic at the
receiving side's setup and pessimistic at its hold. The top's sign-off, which times the
partitions by these views, is that much optimistic at the boundaries; flat timing is not.

Two faults of the top's view stand apart:

* ``s_axi_wready``'s late arc reads 1,421 ps (1,492 ps derated) against 1,106 ps at SS,
  while ``s_axi_awready``, from the same register, matches. At its smallest load
  (0.03 fF) the view gives 1,393.7 ps, which is the port's slack with no output delay
  (1,393.6 ps), not its arrival.
* ``scan_in[48]`` and ``scan_out[48]`` are related to ``axi_clk`` in the view, because that
  chain's flops are on it, while the constraints time both ports on ``clk``.

``rst_n`` and ``axi_rst_n`` have setup arcs in the view, from their maximum delay, and no
port delay in the constraints, so they are not compared.

Budgets against each other
--------------------------

``make budget-match`` takes every bit that the bus table joins between two levels and
checks the receiving side's budget against the sending side's, the top's share between
the pins (as the top is timed on the views) and the two levels' register means (top
pins of the partitions plus each partition's own mean, from the clock reports):

======  =====  ====================  ==========  =====================================================
Mode    Check  Buses                 Worst (ps)  Pair
======  =====  ====================  ==========  =====================================================
func    setup  plane links           -116.2      ``u_distributor/plane3_data[94]`` to its top pin
func    setup  plane status          -37.4       ``plane3_status[22]`` to the distributor
func    setup  line                  +62.1       ``line0_data[0]`` to ``u_slice0``
func    setup  slice cells           +187.0      ``u_slice3/cell_data[157]`` to the distributor
func    setup  slice frame           +178.3      ``slice3_backlog[69]`` to ``u_slice3``
func    setup  slice scan            +77.7       ``scan_in[5]`` to ``u_slice0``
func    hold   slice frame           -14.9       ``slice3_frame_start`` to ``u_slice3``
func    hold   line                  -11.7       ``line3_valid`` to ``u_slice3``
func    hold   slice scan            -9.4        ``scan_in[38]`` to ``u_slice3``
func    hold   slice cells           +0.2        ``u_slice1/cell_data[104]`` to the distributor
func    hold   plane status          +4.1        ``plane7_status[31]`` to the distributor
======  =====  ====================  ==========  =====================================================

Shift mode gives the same hold figures, since its minimum delays are those of func mode.

Setup on the plane side fails in 683 link bits and 13 status bits. The distributor keeps
0.75 ns outside its plane outputs, and the top keeps 0.625 ns outside its plane pins, so
only 125 ps are left for the top's wire, less the 10 ps by which the distributor's
registers clock after the top's. The top's share across the east region is 51 to 231 ps
at SS. The status inputs have 160 ps between 0.785 and 0.625 ns, against up to 207 ps.
The design's rule of 0.25 ns for the top's wire was set for wires between partitions and
does not hold at the plane pins. The plane outputs would need 0.875 ns outside the
distributor (0.375 ns inside). They leave the distributor's pins 200 to 230 ps after its
mean at SS, so that would be met today. The status inputs would need 0.83 ns outside,
which leaves their decode 0.42 ns of the 0.465 ns that it was given, so there the top's
share must shrink instead, or the specification's 0.625 ns be shared otherwise.

Hold fails where a later clock receives: at FF the slices' registers clock 14 to 29 ps
after the top's and up to 15 ps after the distributor's, because the top balances them at
SS only, while every level keeps 0 ns as its minimum delay. The line inputs reach the
slices through 18 ps of the top's share at the least, and the distributor's frame signals
abut the slices with none. A minimum input delay of -0.03 ns at the slices, or a balance of
the partitions' clocks at FF as well, would cover them.

None of this changes a constraint or a layout here. Both checks are listed as open in the
pending list.

Seen to fail on a bad input
---------------------------

* The slice's SS view with ``in_data[5]``'s setup raised by 30 ps (the first table value,
  -152.38 to -122.38): ``FAIL  itm_slice SS arcs: in_data[5] setup rise: view -122.4 ps,
  timer -152.4 ps (+30.0 ps, tolerance 5)``, 580 faults against 579 at SS alone.
* The distributor's func constraints with ``slice0_data[5]`` at 450 ps in place of 750 ps:
  ``FAIL  func setup: slice0 cells: 1 pairs miss, the worst by 52.0 ps``, 29 faults
  against 28. At 600 ps the pair still had 98 ps, and the check passed it.
* ``make port-timing-test budget-match-test``: 20 tests, each bad variant of the
  hand-written cases fails on its own message.

Not checked
-----------

The hand-off's GDS and LEF were not compared with each other or with the netlists by a
separate LVS; each level's sign-off LVS ran on the same GDS (the slice and the top pass,
the distributor fails on its markers). The TT views were compared with the timer only,
since flat timing runs at SS and FF. The shift-mode constraints were written and read but
not timed flat, and setup in shift mode is not judged by the budget check.
