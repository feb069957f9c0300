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

![Routed top (layouts of 42a576c, make readme-picture): four slices stacked on the west, the distributor beside them, and the plane-side region with the keep-out on the east edge](doc/images/vervain_itm.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and chip integration reads
[doc/integration.rst](doc/integration.rst).

## Status

Release 1.2 is tag `v1.2`, recorded in [runs/release_1.2.rst](runs/release_1.2.rst). Its
release runs were made at commit 2f92f2d in a fresh clone with an empty build folder, and
`signoff run signoff/NAME.toml --release` ended in SIGNOFF PASS at every level:
`itm_slice` with 29 checks passed, `itm_distributor` with 30 and `vervain_itm` with 31,
levels and goals included. The tag adds a fix to the scan check's broken copy and these
records. Release 1.1 is commit ecb4493 (tag `v1.1`,
[runs/release_1.1.rst](runs/release_1.1.rst)) and every "before" figure below is its;
release 1.0 is commit 706da54 (tag `v1.0`, [runs/release_1.0.rst](runs/release_1.0.rst)).

### What 1.2 changed

Release 1.2 is the base-layer release that later metal-only fixes build on, and it closes
the items that 1.1 left open where their cause could be fixed.

* Spare cells at every level: 25 groups of 16 in the slice, 21 in the distributor and 6
  at the top (flops, NAND, NOR, inverters, AO22 as a mux, XOR, AOI, OAI, buffers and two
  tie cells), placed after the timing ECO into free rows, so no other cell moves for them
  (specification, Spare cells; their table is [doc/spare_cells.rst](doc/spare_cells.rst)).
* The distributor's FIFO column stands 3.39 um back from the east core edge, and each plane
  link output has a driver of its own at its pin in that strip. Every view now matches its
  timer within 2.8 ps, and the top's plane link arcs match flat timing within 2.2 ps, so
  the integration notes ask for no allowance on them
  ([runs/distributor_link_drivers.rst](runs/distributor_link_drivers.rst)).
* The status words of planes 0 to 3 stand at the north end of their plane's pins, so no
  status wire goes round the keep-out, and every budget pair between the levels is met.
* The top's register leaves are sized for 45 ps at SS on the layers they are routed on,
  the partitions' clock balance lands within 3 ps of its aim, and an M5 strap pair feeds
  each end of the channel rows ([runs/top_clock_and_drop.rst](runs/top_clock_and_drop.rst)).
* A check of the plane FIFO macro's accesses runs in the project's own testbench and
  catches the distributor's last control survivor; a sign-off fault shows it
  ([runs/mutants.rst](runs/mutants.rst)).
* The power split booked SRAM access edges as idle; corrected, it books 0.00 mW to edges
  with the chip enable low ([runs/power_and_area.rst](runs/power_and_area.rst)).

| figure | slice 1.1 | slice 1.2 | distributor 1.1 | distributor 1.2 | top 1.1 | top 1.2 |
|---|---|---|---|---|---|---|
| setup at SS | +31.1 ps | +31.1 ps | +26.3 ps | +29.2 ps | +73.0 ps | +65.9 ps |
| hold at FF | +6.5 ps | +6.5 ps | +7.5 ps | +9.6 ps | +10.5 ps | +6.5 ps |
| clock slew at TT (limit 60 ps) | 46.5 ps | 46.5 ps | 35.8 ps | 41.2 ps | 37.2 ps | 34.2 ps |
| power at the workload | 55.5 mW | 55.5 mW | 59.8 mW | 60.3 mW | 285.1 mW (block) | 285.6 mW (block) |
| static drop | 0.55% | 0.55% | 0.23% | 0.23% | 0.87% | 0.32% |
| cells after routing (top: own) | 37,878 | 38,278 | 32,514 | 32,817 | 8,969 | 9,100 |
| of them spare cells | | 400 | | 336 | | 96 |
| SLVT share | 1.6% | 1.6% | 4.4% | 5.6% | 0.2% | 0.2% |
| router markers, DRC | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| mutants caught, all and control | 90%, 90% | 90%, 90% | 93.3%, 95% | 93.3%, 95% | 96.7%, 90% | 96.7%, 90% |

DRC of each level covers the windows that the sign-off command draws (about a fifth of
each die's 10 um windows); the other windows were not checked. The spares' own power is
under 0.001 mW at every level.

### Closed and open

Closed in 1.2: the distributor's view error on the plane links and the top's plane link
arcs (`port_timing`), the budget fault on plane 2's status bit 16 (`budget_match`), the
top's clock slew (34.2 ps, 1.0 had 35.3) and its static drop, which 1.1 gave back.

Open, in [signoff/pending](signoff/pending), each with its figure and cause:

* `distributor_clock_slew`: 41.2 ps at TT against 35.8 ps in 1.1, within the 60 ps limit,
  on a 61.7 um leaf at the distributor's west edge. Sizing its leaves as the top's read
  37.1 ps but cost the distributor 9.4 ps of setup, below its +21.3 ps floor.
* `distributor_slvt`: 5.6% SLVT against 4.4% in 1.1 (one point was allowed).
* `distributor_cells`: 32,817 cells after routing against the goal of 30,000, of which
  336 are spares and 896 the new link drivers.
* `distributor_mutants`: the sign-off draw still catches 19 of 20 control mutants, since
  its testbench may not look inside the design; the project's own bench catches the
  survivor.
* `top_view_inputs`: the top's views give one line-side hold arc 5.8 ps smaller than flat
  timing at FF, so the integration notes ask for 6 ps more hold there.

RTL freeze: the RTL is frozen at fedf2f0, which added the SRAM clock gates for the power
report's reason and changed nothing else. From here an RTL change needs a reason from a
report, a review finding or a failing test.

| target | limit | measured | run |
|---|---|---|---|
| line rate per slice (`bench_slice_cells_per_kcycle`) | at least 500 | 500 | release runs of 1.2 |
| 128-port traffic (recorded only) | none | 500 | bench `test=spread128`, release runs of 1.2 |
| cell latency, slice output register to plane link | at most 8 cycles | 5 | `make latency` in the 1.2 release clone |
| backlog latency, status pin to select register | at most 4 cycles | 3 | `make latency` in the 1.2 release clone |
| RTL line and branch coverage: slice, distributor, top | at least 90% | 99.2% and 99.1%, 100% and 100%, 99.5% and 99.5% | release runs of 1.2 |
| mutants caught, all and control: slice, distributor, top | 85%, 70% | 90% and 90%, 93.3% and 95%, 96.7% and 90% | release runs of 1.2 |
| synthesized cells: slice, distributor, top own | 66,000, 57,000, 36,000 | 29,652, 20,184, 1,881 | release runs of 1.2 (`synth_cells`) |
| cells after routing: slice, distributor, top own | slice 40,000, distributor 30,000, top 10,002 (release 1.1) | 38,278, 32,817 (missed), 9,100, spares included | `make routed-cells`, layouts of 42a576c |
| starting utilization of each partition | 52% | slice 52.0%, distributor 51.9% | `make signoff-floorplan` in the 1.2 release clone |
| die outline | 1.3 : 1, at most 229,700 um2 | 546.432 x 420.288 um (1.300), 229,659 um2 | `make signoff-floorplan` in the 1.2 release clone |
| slice setup at SS, hold at FF (extracted, 5% OCV) | at least 0 | +31.1 ps, +6.5 ps | slice release run |
| slice static drop, router markers, DRC | 1.0%, 0, stock classes only | 0.55%, 0, 0 | slice release run |
| slice clock slew at TT | 60 ps | 46.5 ps | slice release run |
| distributor setup at SS, hold at FF | at least 0 | +29.2 ps, +9.6 ps | distributor release run |
| distributor static drop, router markers, DRC | 1.0%, 0, stock classes only | 0.23%, 0, 0 | distributor release run |
| distributor clock slew at TT | 60 ps | 41.2 ps | distributor release run |
| top setup at SS, hold at FF | at least 0 | +65.9 ps, +6.5 ps | top release run |
| top static drop (fed at the bumps), router markers, DRC | 2.0%, 0, stock classes only | 0.32%, 0, 0 | top release run |
| top clock slew at TT | 60 ps | 34.2 ps | top release run |
| power at the workload, block | at most 327 mW (release 1.1) | 285.6 mW (block) | top release run |
| flat timing across the levels, boundary paths | at least 0 | boundaries: setup +35.9 ps (SS), hold +22.3 ps (FF); all paths +21.2 ps, +6.6 ps | `make flat-timing-check` in the 1.2 release clone |
| keep-out after route | empty | empty, covered by placement and M1-M7 routing blockages | `make signoff-floorplan` in the 1.2 release clone |
| SLVT share: slice, distributor, top | under 25% | 1.6%, 5.6%, 0.2% | `make signoff-thresholds` in the 1.2 release clone |
| bus table against the routed top | every bus as listed | 0 faults | `make bus-table-layout BUS_TABLE_REQUIRE=1` in the 1.2 release clone |
| timing views against their layouts | within 5 ps | every level within 2.8 ps of its own timer; the top's plane link arcs within 2.2 ps of flat timing; one line-side hold arc 5.8 ps under flat timing (open) | `make port-timing port-timing-flat` |
| port budgets between the levels | every pair covered | 3,978 pairs met for setup and hold in both modes, the plane links by +5.7 ps at least | `make budget-match` |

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
