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

![Routed top (layouts of c5bf29b, make readme-picture): four slices stacked on the west, the distributor beside them, and the plane-side region with the keep-out on the east edge](doc/images/vervain_itm.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and chip integration reads
[doc/integration.rst](doc/integration.rst).

## Status

Main is one design change past release 1.2. The frame schedule of f5e79ae hands the room of
a plane that limits the frames to the slices in turn (interface, Frame schedule;
[runs/frame_schedule.rst](runs/frame_schedule.rst)). The distributor and the top were laid
out again on it. The layouts of c5bf29b are those that main builds, and their slice is byte
for byte that of 1.2. On them `signoff run signoff/NAME.toml` ended in SIGNOFF PASS at every
level: `itm_slice` with 29 checks passed, `itm_distributor` with 30 and `vervain_itm` with
31, levels, goals and the record of runs/signoff.csv included. These runs were made in the
build folder that made the layouts, not from a fresh clone, and no release has been made
since 1.2.

Release 1.2 is tag `v1.2`, recorded in [runs/release_1.2.rst](runs/release_1.2.rst), with
its release runs at commit 2f92f2d. Release 1.1 is commit ecb4493 (tag `v1.1`,
[runs/release_1.1.rst](runs/release_1.1.rst)) and release 1.0 is commit 706da54 (tag
`v1.0`, [runs/release_1.0.rst](runs/release_1.0.rst)).

### What changed after 1.2

* The first slice refused a frame for room is owed one, and the other slices wait until it
  has had it, so a refused slice waits for at most three frames of other slices. Before,
  behind a plane that holds one cell and frees it 5 cycles after its last link beat, one
  busy slice took 1,496 cells in 3,000 cycles and the other none; now each takes 752. The
  distributor's unit testbench (now in CI), the reference model and the frame and credit
  model hold the rule.
* The distributor's global placement took a fourth routability round on the new netlist,
  so its wire grew from 0.78 to 0.91 m and its cells after routing from 32,817 to 34,699.
  Spare cells no longer stand against a fixed cell inside the distributor's padding.
* The interface document now gives the credit timing, register resets, AXI handshake and
  response times, counter cycles, select rule 2 and the bound on `in_ready` as the design
  has them. The integration notes' clock arrival table is written from the clock reports of
  the layouts that they ship with.

| figure | slice 1.2 and now | distributor 1.2 | distributor now | top 1.2 | top now |
|---|---|---|---|---|---|
| setup at SS | +31.1 ps | +29.2 ps | +22.1 ps | +65.9 ps | +64.3 ps |
| hold at FF | +6.5 ps | +9.6 ps | +6.9 ps | +6.5 ps | +5.9 ps |
| clock slew at TT (limit 60 ps) | 46.5 ps | 41.2 ps | 41.6 ps | 34.2 ps | 29.2 ps |
| power at the workload | 55.5 mW | 60.3 mW | 61.7 mW | 285.6 mW (block) | 287.2 mW (block) |
| static drop | 0.55% | 0.23% | 0.23% | 0.32% | 0.34% |
| cells after routing (top: own) | 38,278 | 32,817 | 34,699 | 9,100 | 9,121 |
| of them spare cells | 400 | 336 | 336 | 96 | 96 |
| SLVT share | 1.6% | 5.6% | 5.9% | 0.2% | 0.2% |
| router markers, DRC | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| mutants caught, all and control | 90%, 90% | 93.3%, 95% | 93.3%, 95% | 96.7%, 90% | 96.7%, 90% |

DRC of each level covers the windows that the sign-off command draws (about a fifth of
each die's 10 um windows); the other windows were not checked.

### Open

Open, in [signoff/pending](signoff/pending), each with its figure and cause:

* `distributor_cells`: 34,699 cells after routing against the goal of 30,000, of which
  336 are spares and 896 the plane link drivers; 1.2 had 32,817.
* `distributor_clock_slew`: 41.6 ps at TT against 35.8 ps in 1.1, within the 60 ps limit,
  on a 61.7 um leaf at the distributor's west edge.
* `distributor_slvt`: 5.9% SLVT against 4.4% in 1.1 and 5.6% in 1.2.
* `distributor_mutants`: the sign-off draw still catches 19 of 20 control mutants, since
  its testbench may not look inside the design; the project's own bench catches the
  survivor.
* `top_view_inputs`: the top's views give the line-side hold arcs up to 5.8 ps smaller
  than flat timing at FF, so the integration notes ask for 6 ps more hold there.

Given back against 1.2 and met: the distributor's setup (+22.1 ps) and hold (+6.9 ps),
the top's hold (+5.9 ps), and the block's power (287.2 mW, limit 327 mW).

RTL freeze: the RTL is frozen at f5e79ae, whose frame schedule change came from a failing
test. From here an RTL change needs a reason from a report, a review finding or a failing
test.

| target | limit | measured | run |
|---|---|---|---|
| line rate per slice (`bench_slice_cells_per_kcycle`) | at least 500 | 500 | sign-off runs on the layouts of c5bf29b |
| 128-port traffic (recorded only) | none | 500 | bench `test=spread128`, sign-off runs on the layouts of c5bf29b |
| busy slices behind a plane that limits the frames | each takes a share | 752 and 752 cells in 3,000 cycles, and three other cases | `make distributor-unit` at f5e79ae |
| cell latency, slice output register to plane link | at most 8 cycles | 5 | `make latency` at f5e79ae |
| backlog latency, status pin to select register | at most 4 cycles | 3 | `make latency` at f5e79ae |
| RTL line and branch coverage: slice, distributor, top | at least 90% | 99.2% and 99.1%, 100% and 100%, 99.6% and 99.5% | sign-off runs on the layouts of c5bf29b |
| mutants caught, all and control: slice, distributor, top | 85%, 70% | 90% and 90%, 93.3% and 95%, 96.7% and 90% | sign-off runs on the layouts of c5bf29b |
| synthesized cells: slice, distributor, top own | 66,000, 57,000, 36,000 | 29,652, 20,173, 1,881 | sign-off runs on the layouts of c5bf29b (`synth_cells`) |
| cells after routing: slice, distributor, top own | slice 40,000, distributor 30,000, top 10,002 (release 1.1) | 38,278, 34,699 (missed), 9,121, spares included | `make routed-cells`, layouts of c5bf29b |
| starting utilization of each partition | 52% | slice 52.0%, distributor 52.3% | `make signoff-floorplan`, layouts of c5bf29b |
| die outline | 1.3 : 1, at most 229,700 um2 | 546.432 x 420.288 um (1.300), 229,659 um2 | `make signoff-floorplan`, layouts of c5bf29b |
| slice setup at SS, hold at FF (extracted, 5% OCV) | at least 0 | +31.1 ps, +6.5 ps | slice sign-off run, layouts of c5bf29b |
| slice static drop, router markers, DRC | 1.0%, 0, stock classes only | 0.55%, 0, 0 | slice sign-off run, layouts of c5bf29b |
| slice clock slew at TT | 60 ps | 46.5 ps | slice sign-off run, layouts of c5bf29b |
| distributor setup at SS, hold at FF | at least 0 | +22.1 ps, +6.9 ps | distributor sign-off run, layouts of c5bf29b |
| distributor static drop, router markers, DRC | 1.0%, 0, stock classes only | 0.23%, 0, 0 | distributor sign-off run, layouts of c5bf29b |
| distributor clock slew at TT | 60 ps | 41.6 ps | distributor sign-off run, layouts of c5bf29b |
| top setup at SS, hold at FF | at least 0 | +64.3 ps, +5.9 ps | top sign-off run, layouts of c5bf29b |
| top static drop (fed at the bumps), router markers, DRC | 2.0%, 0, stock classes only | 0.34%, 0, 0 | top sign-off run, layouts of c5bf29b |
| top clock slew at TT | 60 ps | 29.2 ps | top sign-off run, layouts of c5bf29b |
| power at the workload, block | at most 327 mW (release 1.1) | 287.2 mW (block) | top sign-off run, layouts of c5bf29b |
| flat timing across the levels, boundary paths | at least 0 | boundaries: setup +68.8 ps (SS), hold +27.1 ps (FF); all paths +20.2 ps, +7.9 ps | `make flat-timing-check`, layouts of c5bf29b |
| keep-out after route | empty | empty, covered by placement and M1-M7 routing blockages | `make signoff-floorplan`, layouts of c5bf29b |
| SLVT share: slice, distributor, top | under 25% | 1.6%, 5.9%, 0.2% | `make signoff-thresholds`, layouts of c5bf29b |
| bus table against the routed top | every bus as listed | 0 faults | `make bus-table-layout BUS_TABLE_REQUIRE=1`, layouts of c5bf29b |
| timing views against their layouts | within 5 ps | every level within 2.5 ps of its own timer; the top's plane link arcs within 2.7 ps of flat timing; line-side hold arcs 5.8 ps under flat timing (open) | `make port-timing port-timing-flat`, layouts of c5bf29b |
| port budgets between the levels | every pair covered | 3,978 pairs met for setup and hold in both modes, the plane links by +23.8 ps at least | `make budget-match`, layouts of c5bf29b |

## Running

The test command, run by CI on every landing:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the RTL,
the reference model's tests, the project's own check scripts and their tests, the latency
simulation, the distributor's unit testbench, the slice's flow through placement with the equivalence proof of its netlist,
the floorplan and scan rules on the placed slice, and the sign-off command's early
constraint check on every level.

Other targets:

| target | what it does |
|---|---|
| `make bench`, `make bench-four-state` | every testbench run in Verilator, or in the four-state simulator |
| `make latency` | cell and backlog latency, probed inside the design |
| `make distributor-unit` | the distributor's unit testbench, with planes that limit the frames, in Verilator and the four-state simulator |
| `make model` | the two Murphi models (needs the Debian package `rumur`; outside CI) |
| `make synth`, `make place`, `make route`, `make gds` | the layout of every level, stage by stage |
| `make scan-shift scan-shift-top x-after-reset` | scan shift through every chain, and no unknown control output after reset |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks (about two hours, outside CI) |
| `make handoff` | every level's GDS, LEF, SS, TT and FF views, netlists, SPEF and constraints in `build/handoff/`, with a manifest |
| `make views`, `make views-diff` | the committed LEF and SS, TT and FF Liberty of every level under `views/`, copied from the build folder, or the files that differ from it |
| `make level-checks` | each level's timing views against its routed layout, and the port budgets of the levels against each other |
| `make integration-tables` | the pin order, scan chain and clock arrival tables of the integration notes, written from the routed layouts and their clock reports |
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
