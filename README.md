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

![Routed top (4da737d, make readme-picture): four slices stacked on the west, the distributor, and the plane-side region with the keep-out on the east edge](doc/images/vervain_itm.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and chip integration reads
[doc/integration.rst](doc/integration.rst).

## Status

Not signed off as a whole. Every level has a routed layout, a GDS and a whole sign-off run:

* `itm_slice` is signed off: `signoff run signoff/itm_slice.toml` ends in SIGNOFF PASS on its
  layout routed at 4b568b7, with the configuration of aacf43a. The later flow changes leave
  the slice's stages as they were (its cells keep no padding, and the shared files only
  moved code).
* `itm_distributor` fails its sign-off (`signoff run signoff/itm_distributor.toml`, 22 checks
  passed) on 54 router markers over the read data band of plane 3's FIFO (routing, drc and
  lvs), on clock slew at TT and on 33 slew limits (electrical), and its starting
  utilization is 45% against 52%. Its timing, power, IR, bench, gate-level runs, coverage
  and equivalence pass.
* `vervain_itm` is routed on the partitions' routed views with no router marker. Its whole
  sign-off run (`signoff run signoff/vervain_itm.toml`, layout of 4da737d) passes 28 checks
  and fails one, levels, because the distributor's own run fails.
* Flat timing across the levels, with every partition instance routed in place, meets
  every boundary check at SS and FF.

Every open item is in [signoff/pending](signoff/pending), and the run records are in
[runs/](runs/README.rst).

RTL freeze: the RTL is frozen at 385c677, the last commit that changed `rtl/`. From here an
RTL change needs a reason from a report, a review finding or a failing test.

| target | limit | measured | run |
|---|---|---|---|
| line rate per slice (`bench_slice_cells_per_kcycle`) | at least 500 | 500 | bench `test=workload`, CI check at da02cde |
| 128-port traffic (recorded only) | none | 500 | bench `test=spread128`, CI check at da02cde |
| cell latency, slice output register to plane link | at most 8 cycles | 5 | `make latency`, CI at 1bf3a96 |
| backlog latency, status pin to select register | at most 4 cycles | 3 | `make latency`, CI at 1bf3a96 |
| RTL line and branch coverage | at least 90% | 99.5%, 99.5% | sign-off coverage check, CI check at da02cde |
| mutants caught, all and control | 85%, 70% | 97% (29 of 30), 90% (18 of 20) | sign-off mutant check, CI check at da02cde |
| synthesized cells: slice, distributor, top own | 66,000, 57,000, 36,000 | 29,556, 20,054, 1,880 | `make synth`, 4b568b7 |
| cells after routing: slice, distributor, top own | none | 46,346, 41,122, 10,427 | `flow/cells.py` on the final netlists |
| starting utilization of each partition | 52% | slice 52.0%, distributor 45.0% (open) | `make signoff-floorplan` |
| die outline | 1.3 : 1 | 553.5 x 425.7 um (1.300), 235,620 um2 | `make signoff-floorplan` on the routed top |
| slice setup at SS, hold at FF (extracted, 5% OCV) | at least 0 | +76.3 ps, +4.7 ps | slice sign-off, layout of 4b568b7 |
| slice static drop | at most 1.0% | 0.56% | slice sign-off, 4b568b7 |
| slice DRC, router markers | stock classes only, 0 | 0, 0 | slice sign-off, 4b568b7 |
| slice clock slew at TT, port-register skew | 60 ps, 5% or 30 ps | 52.8 ps, 37 ps within 62.5 | slice sign-off, 4b568b7 |
| distributor setup at SS, hold at FF | at least 0 | +38.7 ps, +8.7 ps | distributor sign-off at da02cde, layout of 394ae61 |
| distributor static drop | at most 1.0% | 0.31% | distributor sign-off |
| distributor router markers, DRC | 0, stock classes only | 55, 3 (open) | distributor sign-off |
| distributor clock slew at TT | 60 ps | 69.6 ps (open) | distributor sign-off |
| top setup at SS, hold at FF | at least 0 | +31.3 ps, +8.4 ps | top sign-off, layout of 4da737d |
| top static drop, router markers, DRC | 2.0%, 0, stock classes only | 1.62%, 0, 0 | top sign-off, layout of 4da737d |
| top clock slew at TT | 60 ps | 37.0 ps | top sign-off |
| flat timing across the levels, boundary paths | at least 0 | setup +44.0 ps (SS), hold +26.5 ps (FF) | `make flat-timing`, layout of 4da737d |
| partitions' register clock means at SS | within 30 ps | 695 to 712 ps (17 ps) | top clock report, layout of 4da737d |
| keep-out after route | empty | empty, covered by placement and M1-M7 routing blockages | `make signoff-floorplan` |
| SLVT share: slice, distributor, top | under 25% | 3.4%, 8.6%, 6.5% | `make signoff-thresholds` |
| bus table against the routed top | every bus as listed | 0 faults | `make bus-table-layout BUS_TABLE_REQUIRE=1` |

At 52% utilization in both partitions the die would be 546.4 x 420.3 um (229,659 um2),
from `flow/sizes.py` on the synthesized netlists of the frozen RTL.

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

## Tools

The project needs the `signoff` command, which is the project's sign-off: a level is signed
off only when `signoff run signoff/NAME.toml` ends in SIGNOFF PASS. Synthesis, placement and
routing, four-state simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), with their versions and the step each one runs.
Verilator, OpenROAD (pictures), KLayout (the GDS merge), Python 3.11 with pytest, and rumur
(for `make model`) are the open tools used.

Items that are not met stand in [signoff/pending](signoff/pending), each with its figure and
cause. Run records are in [runs/](runs/README.rst).
