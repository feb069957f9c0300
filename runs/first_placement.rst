First placement of every level
==============================

Runs: ``make place`` at commits a24c68c to 485d109, SS, ideal clocks, with scan flops, clock
gates, 5% OCV and 35 ps setup uncertainty.

The exit target for the trial netlist was a placed setup WNS no worse than -62 ps (5% of the
period) in each partition. Every level met it once timing repair was added to placement.

=============== ======== ============== ========= ====== ======== ==========
Level           Cells    WNS before     WNS after TNS    Hold     GR overflow
=============== ======== ============== ========= ====== ======== ==========
itm_slice       35,478   -26.9 ps       +72.9 ps  0      -5.3 ps  0
itm_distributor 32,583   +91.2 ps       +110.9 ps 0      -5.3 ps  0
vervain_itm     6,262    +52.1 ps       +167.3 ps 0      -3.7 ps  0
=============== ======== ============== ========= ====== ======== ==========

Hold is with ideal clocks and means little before the tree.

Before repair the slice's worst path was the 16-bit frame-number increment in the frame
builder. An earlier distributor run missed by 63.9 ps on the status pins into the bitmap
registers (the written exception with 0.465 ns inside), because the bitmaps had drifted to
mid-height, and on the register read mux. Holding each plane's status receiver beside its
pins during global placement fixed the first.

The top's north strip and channel were judged from the global-route congestion map. There is
no overflow on any layer, and across the 11.9 um channel at mid-height only 81, 42 and 20
nets cross on M3, M5 and M7, against roughly 330, 250 and 190 tracks.

Stitching the scan chains after global placement cost nothing: the slice went from +70.8 to
+75.9 ps, the distributor from +57.0 to +59.3 and the top from +67.8 to +67.1.
