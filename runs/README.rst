Runs
====

One row per run that reached a stage worth recording. WNS, TNS and hold are at SS for setup
and FF for hold once a tree is built (ideal clocks before), in ps. Area is the standard-cell
area. The records beside this file give the reports, the diagnosis and the fix of each run
that decided something.

================ =============== ============ ======= ===== ====== ========= ===== =========== ===========================
Commit           Level           Stage        WNS     TNS   Hold   Overflow  DRC   Area um2    Record
================ =============== ============ ======= ===== ====== ========= ===== =========== ===========================
a24c68c          all             synthesis    --      --    --     --        --    see record  first_synthesis.rst
666c9ac          itm_distributor global route --      --    --     29,625    --    --          distributor_track_budget.rst
b387ec7          itm_distributor global route +110.9  0     --     0         --    --          distributor_track_budget.rst
485d109          itm_slice       placement    +72.9   0     -5.3   0         --    --          first_placement.rst
485d109          itm_distributor placement    +110.9  0     -5.3   0         --    --          first_placement.rst
485d109          vervain_itm     placement    +167.3  0     -3.7   0         --    --          first_placement.rst
810e429          itm_slice       sign-off     +55.4   0     +9.5   0         1     6,280       slice_first_signoff.rst
768184e          itm_slice       route        +52.8   0     +8.4   0         0     6,823       slice_link_seam.rst
4b568b7          itm_slice       sign-off     +76.3   0     +4.7   0         0     6,853       slice_link_seam.rst
cd2e898          itm_distributor route        -307    --    --     135       205k  --          distributor_read_side.rst
3479e75          itm_distributor global route -211.4  --    +8.5   0         --    --          distributor_read_side.rst
7678b3f          itm_distributor route        +30.0   0     +7.8   0         23k   5,222       distributor_read_side.rst
737d170          vervain_itm     route        --      --    --     0         0     --          top_grid_and_pins.rst
4b568b7          itm_distributor route        +14.5   0     +12.2  0         2,749 5,240       distributor_read_side.rst
4b568b7          itm_slice       sign-off     +76.3   0     +4.7   0         0     6,715       slice_whole_signoff.rst
aacf43a          itm_slice       sign-off     +76.3   0     +4.7   0         0     6,715       slice_whole_signoff.rst
394ae61          itm_distributor route        +22.5   0     +8.7   0         54    5,037       distributor_padding.rst
c987f76          itm_distributor sign-off     +38.7   0     +8.7   0         55    5,037       distributor_padding.rst
c987f76          vervain_itm     route        -320.5  -3825 +9.0   0         0     950         top_route.rst
df10d23          vervain_itm     route        +41.0   0     +9.8   0         0     950         top_route.rst
475cd67          vervain_itm     route        +37.8   0     +12.4  0         0     950         top_route.rst
475cd67          all             flat timing  +22.5   0     +8.1   --        --    --          top_route.rst
4da737d          vervain_itm     route        +38.4   0     +10.2  0         0     980         top_route.rst
4da737d          all             flat timing  +22.4   0     +8.1   --        --    --          top_route.rst
da02cde          itm_distributor sign-off     +38.7   0     +8.7   0         55    5,037       distributor_padding.rst
4da737d          vervain_itm     sign-off     +31.3   0     +8.4   0         0     980         top_route.rst
f79cf1a          itm_distributor clock tree   +9.1    0     +12.0  --        --    4,904       port_minimums.rst
5a969ba          itm_distributor clock tree   +5.8    0     -8.0   --        --    4,887       port_minimums.rst
ca7aeaf          itm_distributor clock tree   +9.0    0     +12.0  --        --    4,861       port_minimums.rst
f79cf1a          itm_slice       clock tree   +46.2   0     +12.0  --        --    6,680       port_minimums.rst
ca7aeaf          itm_slice       clock tree   +33.9   0     +12.0  --        --    6,722       port_minimums.rst
================ =============== ============ ======= ===== ====== ========= ===== =========== ===========================
