Whole sign-off runs of the slice on its rebuilt layout
======================================================

Runs: ``signoff run signoff/itm_slice.toml``, on the slice routed at 4b568b7 (link SRAMs
apart, SRAM clock pins on leaves of their own), three times.

The first, with the configuration of 8df523b, passed every check but two::

    FAIL  mutants      fail all: 60 % (at least 85), 18 of 30 caught
                       fail control: 40 % (at least 70), 8 of 20 caught
    N/A   record       13 figures were written to runs/signoff.csv, not compared

The slice is tested where it stands, in the top's testbench, and its design description
gave that bench the workload run alone. With all twelve runs (79f6752) the slice's own draw
catches 26 of 30 and 18 of 20 (``--only mutants``).

The second passed every check, mutants included, but ``record``::

    FAIL  record       fail listed: 1 figures are not in runs/signoff.csv: bench_spread_cells_per_kcycle

The twelve runs bring the 128-port run's figure, which the first record did not hold. It
was recorded with ``--only bench --record``.

The third run, with the configuration of aacf43a, ends in SIGNOFF PASS: 28 checks passed,
and frozen, antenna, rebuilt, levels, goals and faults are not applicable to the slice.

================================ ==================
Figure (second run)              Value
================================ ==================
setup slack, SS                  +76.3 ps
hold slack, FF                   +4.7 ps
static drop                      0.56% (limit 1.0%)
clock slew at TT                 52.8 ps (limit 60)
port-register skew               37 ps
DRC (beyond stock classes)       0
router markers                   0
placed cells, utilization        46,346, 56.5%
power on the workload            69.5 mW (58.5 mW of it SRAM estimates)
coverage, lines and branches     94.9%, 93.1% (the slice's own lines)
mutants, all and control         26 of 30, 18 of 20
================================ ==================

SRAM-bound figures rest on the single typical timing view of the SRAMs and are estimates.
