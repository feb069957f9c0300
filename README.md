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

![Top-level floorplan: four slices stacked on the west, the distributor's FIFO column, the keep-out on the east edge](doc/images/vervain_itm.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and chip integration reads
[doc/integration.rst](doc/integration.rst).

## Status

Not signed off as a whole. The port slice is signed off: `signoff run signoff/itm_slice.toml`
ends in SIGNOFF PASS (28 checks passed, the rest not applicable) on its layout routed at
4b568b7, with the configuration of aacf43a. The distributor does not yet route clean, so it
has no views, and the top's sign-off and the flat timing wait on it. Every open item is in
[signoff/pending](signoff/pending).

| target | limit | measured | run |
|---|---|---|---|
| line rate per slice (`bench_slice_cells_per_kcycle`) | at least 500 | 500 | bench `test=workload`, CI at 1bf3a96 |
| 128-port traffic (recorded only) | none | 500 | bench `test=spread128`, CI at 1bf3a96 |
| cell latency, slice output register to plane link | at most 8 cycles | 5 | `make latency`, CI at 1bf3a96 |
| backlog latency, status pin to select register | at most 4 cycles | 3 | `make latency`, CI at 1bf3a96 |
| RTL line and branch coverage | at least 90% | 99.5%, 99.5% | sign-off coverage check, CI at 1bf3a96 |
| mutants caught, all and control | 85%, 70% | 97% (29 of 30), 90% (18 of 20) | sign-off mutant check, CI at 1bf3a96 |
| synthesized cells: slice, distributor, top own | 66,000, 57,000, 36,000 | 29,556, 20,054, 1,880 | `make synth`, 4b568b7 |
| starting utilization of each partition | 52% | slice 52.0%, distributor 45.0% (open) | `make floorplan-check`, 4b568b7 |
| die outline | 1.3 : 1 | 553.5 x 425.7 um (1.300) | `flow/sizes.py`, 4b568b7 |
| slice setup at SS, hold at FF (extracted, 5% OCV) | at least 0 | +76.3 ps, +4.7 ps | slice sign-off, layout of 4b568b7 |
| slice static drop | at most 1.0% | 0.56% | slice sign-off, 4b568b7 |
| slice DRC, router markers | stock classes only, 0 | 0, 0 | slice sign-off, 4b568b7 |
| slice clock slew at TT, port-register skew | 60 ps, 5% or 30 ps | 52.8 ps, 37 ps within 62.5 | slice sign-off, 4b568b7 |
| SLVT share: slice, distributor | under 25% | 3.4%, 5.0% | `flow/cells.py` on the routed netlists |
| distributor setup, hold after route | at least 0 | +14.5 ps, +12.2 ps, with 2,749 router markers (open) | `make route`, 4b568b7 |
| distributor and top sign-off, flat timing, keep-out after route | pass | not run (open) | |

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

## Tools

The project needs the `signoff` command, which is the project's sign-off: a level is signed
off only when `signoff run signoff/NAME.toml` ends in SIGNOFF PASS. Synthesis, placement and
routing, four-state simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), with their versions and the step each one runs.
Verilator, OpenROAD (pictures), KLayout (the GDS merge), Python 3.11 with pytest, and rumur
(for `make model`) are the open tools used.

Items that are not met stand in [signoff/pending](signoff/pending), each with its figure and
cause. Run records are in [runs/](runs/README.rst).
