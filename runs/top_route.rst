Top: routed on the partitions' routed views
============================================

Runs: the top from floorplan to GDS on the slice's signed-off views and the distributor's
routed views (54 markers open, see the distributor's padding record), at 8 threads, then
flat timing across the levels (``make flat-timing``), the floorplan and scan rules on the
routed DEFs (``make signoff-floorplan``) and the bus table against the routed top
(``make bus-table-layout BUS_TABLE_REQUIRE=1``).

First route
-----------

The first route on these views (flow of c987f76) ended with no router marker, but
with setup misses at SS in functional mode::

    scan_in[48] -> u_axi_reset_sync.meta_n/SI (axi_clk)   -320.5 ps
    scan_in[2]  -> u_slice0/scan_in[2]                     -181.2 ps
    tns max -3825.4

Two causes:

* The AXI registers had a tree of their own at 137 ps against the core registers' 704 ps,
  because the core tree waits for the partitions' insertion. The two clocks are timed
  together, so every path between them carried that skew. The clock-tree stage now puts
  buffers in at the AXI clock's root until its registers meet the core registers' mean
  (710e377).
* The scan ports had 750 ps outside, as the partition ports do, and a partition's scan
  input has its own 500 ps inside, which left the wire from the die edge no time. In
  functional mode scan_en holds every scan input away from its register, so the scan ports
  now keep 100 ps outside in that mode and 750 ps in shift mode (df10d23, with a matching
  entry in the sign-off configuration).

After both, the clock-tree stage met setup (+28.4 ps at SS) and hold (+12.3 ps at FF), and
the routed top met both on its own extraction (+41.0 ps, +9.8 ps).

Flat timing and the partitions' clocks
--------------------------------------

Flat timing across the levels on that route, every partition instance with its own
parasitics, read one boundary miss::

    u_distributor  out   setup SS  -24.1 ps
    u_distributor/g_plane[4].u_link.link_data[73] -> plane4_data[73]
      launch clock 731.1 ps (distributor register), reference 579.8 ps (slice register)

The top's clock report showed why. The tree put the slices' clock pins at 193 to 201 ps and
the distributor's at 323 ps. With each partition's mean insertion from its own clock report
(slice 434.5 ps, distributor 392.6 ps at SS), the slices' registers came at about 632 ps and
the distributor's at 715 ps, against 700 ps for the top's own. The tree builder balances a
partition by its latest registers, and a slice's registers spread from 406 to 506 ps.

The clock-tree stage now measures each partition's pin arrival plus its mean insertion and
puts buffers ahead of its clock pin until it meets the top registers' mean (475cd67). Two
or three buffers went ahead of each slice and none ahead of the distributor, and flat
timing on that route met every boundary check (worst +31.0 ps setup at SS).

Port buffers and the top's grid
-------------------------------

A whole sign-off run of that route (``signoff run signoff/vervain_itm.toml -j 6``, stopped
after its ir check) failed two checks::

    FAIL  electrical   port_buffers: 4 ports meet logic with no buffer or pad between:
                       line0_ready, line1_ready, line2_ready, line3_ready
    FAIL  ir           drop/VDD: 9.4524 % (at most 2), 66.2 mV at u_slice3 (191.793, 50.589)
                       drop/VSS: 12.275 % (at most 2), 85.9 mV at u_slice1 (191.793, 256.029)

The slices drove their ``in_ready`` pins straight to the top's ports, so the clock-tree
stage now puts a buffer on every output port that a partition's pin drives (d388d58). Each
slice draws about 100 mA, and the top fed it through M7 straps every 10.8 um to one 1.6 um
M8 and M9 strap per rail in each 50 um bump pitch. M7 now stands every 5.4 um, and each
rail has four 2 um M8 and M9 straps (the widest the kit allows) in each bump pitch
(4da737d). The route on the new grid has no router marker, meets setup by +38.4 ps at SS
and hold by +10.2 ps at FF on its own extraction.

Flat timing of the final route
------------------------------

On the route of 4da737d the partitions' register means lie at 695 to 712 ps at SS (the
slices' pins at 261 to 277 ps plus 434.5 ps, the distributor's at 314 ps plus 392.6 ps),
within 17 ps of one another and of the top's own 697 ps, and flat timing meets every
boundary check:

============== ==== ========= ======== ========= ========
Instance       Side Setup SS  Hold SS  Setup FF  Hold FF
============== ==== ========= ======== ========= ========
u_slice0       in   +186.5    +94.1    +404.4    +34.5
u_slice0       out  +256.1    +67.2    +423.7    +47.6
u_slice1       in   +183.8    +87.7    +394.5    +33.5
u_slice1       out  +268.8    +80.0    +435.3    +44.1
u_slice2       in   +188.7    +92.2    +398.4    +31.0
u_slice2       out  +326.2    +88.0    +466.0    +51.7
u_slice3       in   +198.7    +76.1    +408.3    +26.5
u_slice3       out  +251.3    +107.1   +419.3    +43.0
u_distributor  in   +44.0     +95.6    +309.0    +49.7
u_distributor  out  +59.6     +55.5    +333.8    +28.5
all paths      --   +22.4     +15.1    +309.0    +8.1
============== ==== ========= ======== ========= ========

The distributor's parasitics in these figures include the shorts of its 54 open markers.

Checks of the project's own on the routed levels
------------------------------------------------

* Floorplan and scan rules (``make signoff-floorplan``): the slice and the top pass; the
  die is 553.536 x 425.664 um (1.3004), the widest channel 11.904 um, and the keep-out
  (x = 498.182 to 553.536 um, y = 170.266 to 255.398 um) is empty and covered by placement
  and M1 to M7 routing blockages. The scan chains pass at every level, with 47 chains
  into the partitions and the top's two (249 and 459 flops), so the open chains of the
  scratch run on stand-in views are gone. The distributor fails only its utilization
  (45.00% against 52 +- 1.5). These hold on the routes of 475cd67 and 4da737d.
* SLVT share (``make signoff-thresholds``): slice 3.4%, distributor 8.6%, top 6.5% of cells
  (route of 4da737d).
* Bus table (``make bus-table-layout BUS_TABLE_REQUIRE=1``): passes with the repeater counts
  of the route of 4da737d.

Sign-off run
------------

``signoff run signoff/vervain_itm.toml -j 6 --record`` on the route of 4da737d (figures in
runs/signoff.csv) passed 28 checks and failed one::

    PASS  slack        36 of 36   setup +31.3 ps (SS), hold +8.4 ps (FF), both modes
    PASS  ir           2 of 2     1.62% static drop (limit 2%)
    PASS  clocks       16 of 16   clock slew 37.0 ps at TT
    PASS  electrical   13 of 13   every port with its buffer
    PASS  routing, lvs, drc (482 of the die's 2,408 windows drawn), grid, power (347.7 mW)
    PASS  bench, gatesim, coverage (99.5%, 99.5%), mutants (29 of 30, 18 of 20), equiv, rtl
    FAIL  levels       1 of 2     itm_distributor: build/signoff/itm_distributor/report.json says FAIL

The levels check read the distributor's run of c987f76, and its run of da02cde fails as well. The
top is therefore not signed off until the distributor is.

