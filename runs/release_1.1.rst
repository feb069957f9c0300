Release 1.1
===========

Release 1.1 of Vervain-ITM is commit ecb4493 (tag ``v1.1``). Every figure below comes
from runs on that commit, in a fresh clone of it with an empty build folder, on
2026-12-22. The layouts, views and netlists of the release are those that the clone built
(first 12 hex digits of the final DEFs' sha256: ``itm_slice`` c33909027f39,
``itm_distributor`` 4dd346c1b2b5, ``vervain_itm`` dfaecc6467ac). Every committed view
under ``views/`` equals the one that the clone built, byte for byte, and each level's
``rebuilt`` check compared them. What changed since release 1.0, and why, is in
runs/power_and_area.rst.

How it was run
--------------

``make signoff`` runs three steps one after the other. They were run as separate make
calls in the clone so that the two partitions' sign-off runs could go side by side:

1. ``make -j2 signoff-layouts``: every level from RTL to GDS with its views, 6 min 22 s,
   exit 0.
2. ``make signoff-itm_slice SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` and ``make
   signoff-itm_distributor SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` side by side
   (``signoff run signoff/NAME.toml -j 6 --release``), 19 min 27 s for the pair, then ``make
   signoff-vervain_itm SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` alone, since the top
   reads the partitions' reports (38 min 20 s).
3. ``make signoff-own``: the project's own checks of what the sign-off command does not
   measure, started while the top's run was in its drop and DRC checks; then ``make
   handoff`` once the top's run had ended.

runs/signoff.csv, which the ``record`` check compares with, holds the partitions'
figures from their whole runs with ``--record`` on the same layouts (a7b8f03, same DEFs)
and the top's from a run with ``--record`` on the top of b42ba5c, every check but ``drc``
and ``ir``. That run failed ``electrical`` on the AXI reset port, which 64549a4 fixed
with one port buffer; the top's figures moved by less than the 2% that ``record`` allows.

Verdicts
--------

=================  =======================================================================
Level              ``signoff run signoff/NAME.toml --release`` at ecb4493
=================  =======================================================================
itm_slice          SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, levels,
                   goals, faults; rebuilt 4 of 4 (committed LEF and Liberty equal the
                   built ones); record 16 of 16
itm_distributor    SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, levels,
                   goals, faults; rebuilt 4 of 4; record 16 of 16
vervain_itm        SIGNOFF PASS: 31 passed; not applicable: frozen, antenna, faults;
                   rebuilt 4 of 4, levels 2 of 2, goals 2 of 2, record 17 of 17
=================  =======================================================================

Figures of the release runs, against release 1.0:

=====================================  ===============  ================  ===============
Figure (1.0 in brackets)               itm_slice        itm_distributor   vervain_itm
=====================================  ===============  ================  ===============
setup slack, SS, func (ps)             +31.1 (+16.7)    +26.3 (+3.3)      +73.0 (+62.2)
hold slack, FF, func and shift (ps)    +6.5 (+10.9)     +7.5 (+13.7)      +10.5 (+14.3)
clock slew at TT (ps, limit 60)        46.5 (59.5)      35.8 (38.2)       37.2 (35.3)
static drop, VDD (share of supply)     0.55% (0.68%)    0.23% (0.26%)     0.87% (0.64%)
router markers, DRC faults             0, 0 (0, 0)      0, 0 (0, 0)       0, 0 (0, 0)
power at the workload (mW)             55.5 (69.2)      59.8 (64.1)       285.1 (344.3)
cells of the routed level (own)        37,878 (47,733)  32,514 (37,552)   8,969 (10,002)
RTL lines and branches covered         99.2%, 99.1%     100%, 100%        99.5%, 99.5%
mutants caught, all and control        90%, 90%         93.3%, 95%        96.7%, 90%
                                       (90%, 90%)       (86.7%, 100%)     (96.7%, 90%)
line rate per slice (cells/kcycle)     500              500               500
=====================================  ===============  ================  ===============

Last lines of the three runs::

    SIGNOFF PASS itm_slice: 29 passed; not applicable: frozen, antenna, levels, goals, faults
    SIGNOFF PASS itm_distributor: 29 passed; not applicable: frozen, antenna, levels, goals, faults
    PASS  drc          3 of 3 items passed, 1938 s
            note: the deck ran on 473 of the die's 2365 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 2144 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vervain_itm: 31 passed; not applicable: frozen, antenna, faults

DRC in each run is the command's deck on the windows that it draws: 69 of the slice's 342 windows, 64 of the distributor's 320 and 473 of the top's 2,365 (40,030, 39,608 and 487,015 markers in the rules that stock blocks break too). The other
windows were not checked in these runs. Markers in the rules that stock blocks break too
are not judged by the command. The mutant survivors are listed in runs/mutants.rst.

The project's own checks
------------------------

``make signoff-own`` in the clone (``make -k``, so every target ran):

======================================  =====================================================
Check                                   Result
======================================  =====================================================
``signoff-floorplan``                   pass: utilization 51.98% and 51.92%, die 546.432 x
                                        420.288 um, channels at most 11.904 um, keep-out
                                        empty, pin sides and order, scan rules
``bus-table-layout``                    pass, 0 faults
``scan-shift scan-shift-top``           pass, 10, 7 and 49 chains; the broken copy fails
``x-after-reset``                       pass; the broken copy fails
``latency``                             pass: cell 5 cycles (at most 8), backlog 3 (at
                                        most 4), in both simulators
``flat-timing-check``                   pass: worst boundary +42.3 ps setup at SS and
                                        +22.0 ps hold at FF; all paths +21.3 ps and +8.2 ps
``signoff-thresholds``                  SLVT 1.6%, 4.4% and 0.2%
``model-test``                          pass, 22 tests
``level-checks``                        fail, as listed: ``port-timing`` passes the slice
                                        and the top (every arc within 1.6 ps) and fails the
                                        distributor's plane links (up to 18.8 ps early at
                                        SS, 9,696 arcs over 5 ps in the three corners);
                                        ``budget-match`` fails on one pair, plane 2's
                                        status bit 16, 14.8 ps over its share
``integration-tables-check``            pass
``bump-sources-check``                  pass
======================================  =====================================================

The budget fault's figure in signoff/pending at ecb4493 (13.0 ps) was read from a scratch
build whose slice had been overwritten by an earlier run; the release clone's 14.8 ps
replaced it after the release. ``make handoff`` then wrote the hand-off folder from the
clone's layouts.

Open items
----------

The release carries six items in signoff/pending, none of them a check that the sign-off
command failed:

* ``distributor_cells``: 32,514 cells after routing against the goal of 30,000.
* ``port_timing``: the distributor's view gives its plane link outputs arcs up to
  18.8 ps early at SS.
* ``budget_match``: one budget fault between the levels, plane 2's status bit 16,
  14.8 ps over its share.
* ``distributor_mutants``: the distributor's control draw catches 19 of 20 (20 of 20 in
  1.0).
* ``top_clock_slew``: the top's clock slew at TT is 37.2 ps (35.3 ps in 1.0).
* ``top_drop``: the top's static drop is 0.87% (0.64% in 1.0).

The last three are figures given back against 1.0. Each row gives its figure and cause,
and runs/power_and_area.rst the tries behind them. The rows ``top_clock_slew`` and
``top_drop`` were written after the release runs, from their figures.
