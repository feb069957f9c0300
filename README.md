# Vervain-ITM

Vervain-ITM is the fabric ingress traffic manager of a router line card. Four port slices
take 64-byte cells from the segmentation block, keep them in 128 virtual output queues each,
and every 16-cycle frame send one queue's cells as a padded frame of eight cells, one for
each middle-stage plane of a three-stage Clos fabric. A distributor rotates the four slices
across the eight planes, buffers each plane in an SRAM against link credit, and returns the
planes' backlog bitmaps to the slices. The top holds the AXI4-Lite register port, the
register hub and stations, and the reset synchronizers. The design is in ASAP7 at 800 MHz
(SS, 0.63 V, 100 C), in two levels: four `itm_slice` partitions and one `itm_distributor`
partition under the top `vervain_itm`, with 48 SRAMs.

![Routed top (layouts of 64549a4, make readme-picture): four slices stacked on the west, the distributor beside them, and the plane-side region with the keep-out on the east edge](doc/images/vervain_itm.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and chip integration reads
[doc/integration.rst](doc/integration.rst).

## Status

Release 1.0 is commit 706da54, recorded in [runs/release_1.0.rst](runs/release_1.0.rst)
(tag `v1.0`). At that commit, in a fresh clone with an empty build folder, every level was
built from RTL to GDS and `signoff run signoff/NAME.toml --release` ended in SIGNOFF PASS at
every level. All three levels are signed off:

* `itm_slice`: SIGNOFF PASS, 28 checks passed, on its layout at 52% starting utilization.
* `itm_distributor`: SIGNOFF PASS, 28 checks passed, on its layout at 52% with its FIFO
  column at the east edge (runs/distributor_52.rst).
* `vervain_itm`: SIGNOFF PASS, 30 checks passed, levels and goals included, on the
  partitions' signed-off views, at 546.432 x 420.288 um (229,659 um2, within the 229,700 um2
  goal). Its static drop, fed at the bumps, is 0.64% against its 2.0% share
  (runs/top_drop.rst for the cause of the earlier 2.24%).
* Flat timing across the levels, with every partition instance routed in place in all four
  slice contexts, meets every boundary check at SS and FF, and the project's own checks
  pass in the same clone but one.

One item stays open, in [signoff/pending](signoff/pending): the project's own comparison of
the timing views with their layouts (`make port-timing`) finds the views' clock-to-output
arcs early by up to 36.0 ps against 5 ps, so a chip that times the block by its views
should allow 40 ps more at every output ([doc/integration.rst](doc/integration.rst)). It is
not a check of the sign-off command. After the release, two new bench checks catch two of
the distributor draw's four survivors (28 of 30 now); the other two cannot be seen at the
ports (runs/mutants.rst). The run records are in
[runs/](runs/README.rst).

### After 1.0

Work toward release 1.1 (power and area) is on main but not released, and none of it is
signed off yet. The record is [runs/power_and_area.rst](runs/power_and_area.rst). In short:

* Scan chains are ordered again after the clock tree, so that neighbours share the tree.
  The chains of the routed layouts shift in the simulator (`make scan-shift scan-shift-top`).
* Hold repair stops at its margin, placement keeps none of its timing buffers, and the ECO
  swaps SLVT cells back where setup allows. In layouts built from main (not a clean clone),
  the slice holds 37,878 cells (47,733 in 1.0) with 536 hold buffers on scan inputs (8,445),
  and the distributor 32,360 (37,552), above its goal of 30,000.
* Each SRAM has a clock gate enabled by its chip enable (RTL change fedf2f0, for the
  13.6 mW per slice and 4.2 mW in the distributor that idle clock edges cost in 1.0).
* Output drivers stand locked at their pins, and the views' output arcs then match the
  timer within 1.3 ps in the slice. The distributor's plane links stay early by up to
  19.3 ps, since its FIFO column leaves no room for a driver at those pins.

Sign-off of the partitions' new layouts (8d32c98, one build folder, not `--release`) passed
27 checks at each, all but `record`, whose figures moved from runs/signoff.csv:

| figure | slice 1.0 | slice now | distributor 1.0 | distributor now |
|---|---|---|---|---|
| setup at SS, hold at FF | +16.7 ps, +10.9 ps | +31.1 ps, +6.5 ps | +3.3 ps, +13.7 ps | +23.0 ps, +8.4 ps |
| clock slew at TT | 59.5 ps | 46.5 ps | 38.2 ps | 41.3 ps |
| power at the workload | 69.2 mW | 55.5 mW | 64.1 mW | 59.9 mW |
| static drop | 0.68% | 0.55% | 0.26% | 0.23% |
| cells after routing | 47,733 | 37,878 | 37,552 | 32,360 |
| SLVT share | 4.7% | 1.6% | 8.3% | 4.2% |

The top was laid out again (9,673 cells of its own, 10,002 in 1.0) but not signed off, so the
block's power is not measured; from the partitions' runs it would be about 285 mW (344.3 mW
in 1.0). What is open is listed in [signoff/pending](signoff/pending): the release runs of
1.1, the distributor's cell count, the views' remaining arc misses and five budget faults
between the levels, where flat timing meets every boundary.

RTL freeze: the RTL is frozen at fedf2f0, which added the SRAM clock gates for the reason
above, and changed nothing else. From here an RTL change needs a reason from a report, a
review finding or a failing test.

| target | limit | measured | run |
|---|---|---|---|
| line rate per slice (`bench_slice_cells_per_kcycle`) | at least 500 | 500 | release runs of every level at 706da54 |
| 128-port traffic (recorded only) | none | 500 | bench `test=spread128`, release runs at 706da54 |
| cell latency, slice output register to plane link | at most 8 cycles | 5 | `make latency` at 706da54 (release clone) |
| backlog latency, status pin to select register | at most 4 cycles | 3 | `make latency` at 706da54 (release clone) |
| RTL line and branch coverage: slice, distributor, top | at least 90% | 99.2% and 99.1%, 100% and 100%, 99.5% and 99.5% | release runs at 706da54 |
| mutants caught, all and control: slice, distributor, top | 85%, 70% | 90% and 90%, 86.7% and 100%, 96.7% and 90% | release runs at 706da54 |
| synthesized cells: slice, distributor, top own | 66,000, 57,000, 36,000 | 29,556, 20,021, 1,881 | `make synth` at 566c4ff |
| cells after routing: slice, distributor, top own | none | 47,733, 37,552, 10,002 | `make routed-cells`, layouts of 566c4ff |
| starting utilization of each partition | 52% | slice 52.0%, distributor 51.9% | `make signoff-floorplan` at 706da54 (release clone) |
| die outline | 1.3 : 1, at most 229,700 um2 | 546.432 x 420.288 um (1.300), 229,659 um2 | `make signoff-floorplan` at 706da54 (release clone) |
| slice setup at SS, hold at FF (extracted, 5% OCV) | at least 0 | +16.7 ps, +10.9 ps | slice release run at 706da54 |
| slice static drop, router markers, DRC | 1.0%, 0, stock classes only | 0.68%, 0, 0 | slice release run |
| slice clock slew at TT | 60 ps | 59.5 ps | slice release run |
| distributor setup at SS, hold at FF | at least 0 | +3.3 ps, +13.7 ps | distributor release run at 706da54 |
| distributor static drop, router markers, DRC | 1.0%, 0, stock classes only | 0.26%, 0, 0 | distributor release run |
| distributor clock slew at TT | 60 ps | 38.2 ps | distributor release run |
| top setup at SS, hold at FF | at least 0 | +62.2 ps, +14.3 ps | top release run at 706da54 |
| top static drop (fed at the bumps), router markers, DRC | 2.0%, 0, stock classes only | 0.64%, 0, 0 | top release run at 706da54 |
| top clock slew at TT | 60 ps | 35.3 ps | top release run |
| flat timing across the levels, boundary paths | at least 0 | setup +63.4 ps (SS), hold +36.8 ps (FF) | `make flat-timing-check` at 706da54 (release clone) |
| keep-out after route | empty | empty, covered by placement and M1-M7 routing blockages | `make signoff-floorplan` at 706da54 (release clone) |
| SLVT share: slice, distributor, top | under 25% | 4.7%, 8.3%, 4.4% | `make signoff-thresholds` at 706da54 (release clone) |
| bus table against the routed top | every bus as listed | 0 faults | `make bus-table-layout BUS_TABLE_REQUIRE=1` at 706da54 (release clone) |
| port budgets between the levels | every pair covered | 3,978 pairs, setup and hold | `make budget-match` at 706da54 (release clone) |

## Running

The test command, run by CI on every landing:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the RTL,
the reference model's tests, the project's own check scripts and their tests, the latency
simulation, the slice's flow through placement with the equivalence proof of its netlist,
the floorplan and scan rules on the placed slice, and the sign-off command's early
constraint check on every level.

Other targets:

| target | what it does |
|---|---|
| `make bench`, `make bench-four-state` | every testbench run in Verilator, or in the four-state simulator |
| `make latency` | cell and backlog latency, probed inside the design |
| `make model` | the two Murphi models (needs the Debian package `rumur`; outside CI) |
| `make synth`, `make place`, `make route`, `make gds` | the layout of every level, stage by stage |
| `make scan-shift scan-shift-top x-after-reset` | scan shift through every chain, and no unknown control output after reset |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks (about two hours, outside CI) |
| `make handoff` | every level's GDS, LEF, SS, TT and FF views, netlists, SPEF and constraints in `build/handoff/`, with a manifest |
| `make level-checks` | each level's timing views against its routed layout, and the port budgets of the levels against each other |
| `make integration-tables` | the pin order and scan chain tables of the integration notes, written from the routed layouts |
| `make bus-table-layout`, `make bus-table-repeaters` | the bus table against the routed top, and its repeater counts written from it |
| `make layout-pictures`, `make routed-cells`, `make hold-report` | pictures of the routed levels, and their cells and hold buffers by origin |
| `make flat-timing-check` | flat timing across the levels at SS and FF, every boundary judged by pair of levels |
| `make bump-sources`, `make bump-sources-check` | the feed points under the top's bumps for its drop analysis, written from the routed top or compared with it |

## Tools

The project needs the `signoff` command, which is the project's sign-off: a level is signed
off only when `signoff run signoff/NAME.toml` ends in SIGNOFF PASS. Synthesis, placement and
routing, four-state simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), with their versions and the step each one runs.
Verilator, OpenROAD (pictures), KLayout (the GDS merge), Python 3 with pytest (CI installs it), and rumur
(for `make model`) are the open tools used.

Items that are not met stand in [signoff/pending](signoff/pending), each with its figure and
cause. Run records are in [runs/](runs/README.rst).
