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
4596a19          all             level checks --      --    --     --        --    --          level_checks.rst
f79cf1a          itm_distributor clock tree   +9.1    0     +12.0  --        --    4,904       port_minimums.rst
5a969ba          itm_distributor clock tree   +5.8    0     -8.0   --        --    4,887       port_minimums.rst
ca7aeaf          itm_distributor clock tree   +9.0    0     +12.0  --        --    4,861       port_minimums.rst
f79cf1a          itm_slice       clock tree   +46.2   0     +12.0  --        --    6,680       port_minimums.rst
ca7aeaf          itm_slice       clock tree   +33.9   0     +12.0  --        --    6,722       port_minimums.rst
7a5f0bc          itm_distributor global route --      --    --     89 to 211 --    --          distributor_52.rst
7a5f0bc          itm_distributor route        -247.7  -644  --     121       136k  --          distributor_52.rst
1968855          itm_distributor route        +32.3   0     +8.9   0         0     --          distributor_52.rst
566c4ff          itm_slice       route        +3.3    0     +11.8  0         0     --          closure_52.rst
566c4ff          itm_distributor route        +10.3   0     +14.5  0         0     --          closure_52.rst
566c4ff          vervain_itm     route        +42.1   0     +15.4  0         0     --          closure_52.rst
566c4ff          all             flat timing  +48.5   0     +11.8  --        --    --          closure_52.rst
d559984          itm_slice       sign-off     +16.7   0     +10.9  0         0     6,813       closure_52.rst
d559984          itm_distributor sign-off     +3.3    0     +13.7  0         0     4,769       closure_52.rst
8048609          vervain_itm     sign-off     +62.2   0     +14.3  0         0     --          closure_52.rst
5b921bd          vervain_itm     sign-off     +62.2   0     +14.3  0         0     --          top_drop.rst
706da54          itm_slice       release      +16.7   0     +10.9  0         0     6,813       release_1.0.rst
706da54          itm_distributor release      +3.3    0     +13.7  0         0     4,769       release_1.0.rst
706da54          vervain_itm     release      +62.2   0     +14.3  0         0     985         release_1.0.rst
8d32c98          itm_slice       sign-off     +31.1   0     +6.5   0         0     6,253       power_and_area.rst
8d32c98          itm_distributor sign-off     +23.0   0     +8.4   0         0     --          power_and_area.rst
a7b8f03          itm_slice       sign-off     +31.1   0     +6.5   0         0     6,253       power_and_area.rst
a7b8f03          itm_distributor sign-off     +26.3   0     +7.5   0         0     4,563       power_and_area.rst
b42ba5c          vervain_itm     sign-off     +76.5   0     +5.9   0         --    888         power_and_area.rst
ecb4493          itm_slice       release      +31.1   0     +6.5   0         0     6,253       release_1.1.rst
ecb4493          itm_distributor release      +26.3   0     +7.5   0         0     4,563       release_1.1.rst
ecb4493          vervain_itm     release      +73.0   0     +10.5  0         0     891         release_1.1.rst
ecb4493          all             flat timing  +21.3   0     +8.2   --        --    --          release_1.1.rst
edc202a          itm_distributor route        +26.6   0     +9.6   0         0     --          distributor_link_drivers.rst
edc202a          all             flat timing  +21.2   0     +5.1   --        --    --          distributor_link_drivers.rst
42a576c          itm_slice       sign-off     +31.1   0     +6.5   0         0     6,295       release_1.2.rst
42a576c          itm_distributor sign-off     +29.2   0     +9.6   0         0     4,556       release_1.2.rst
42a576c          vervain_itm     sign-off     +65.9   0     +6.5   0         --    900         release_1.2.rst
42a576c          all             flat timing  +21.2   0     +6.6   --        --    --          release_1.2.rst
c5bf29b          itm_distributor route        +19.4   0     +11.7  0         8,407 --          frame_schedule.rst
c5bf29b          itm_distributor ECO          +9.5    0     +8.5   --        0     --          frame_schedule.rst
c5bf29b          itm_slice       sign-off     +31.1   0     +6.5   0         0     6,295       frame_schedule.rst
c5bf29b          itm_distributor sign-off     +22.1   0     +6.9   0         0     4,714       frame_schedule.rst
c5bf29b          vervain_itm     sign-off     +64.3   0     +5.9   0         0     906         frame_schedule.rst
c5bf29b          all             flat timing  +20.2   0     +7.9   --        --    --          frame_schedule.rst
================ =============== ============ ======= ===== ====== ========= ===== =========== ===========================

Cells after routing
-------------------

``make routed-cells`` splits the cells of each routed level (its final DEF) by origin, with
``flow/routed_cells.py``. Logic is the synthesized cells that the layout still holds under
their own names, sized or not. Every other cell was added by the layout: the clock tree
(``clkbuf_*`` from the tree builder, and the ``*_clock_delay*`` buffers that balance the
top's clock pins), hold buffers (``hold*``), repeaters (``rebuffer*``, ``load_slew*``,
``max_length*`` and ``wire*``), port buffers (``port_buffer*``, ``port_driver_*`` and the scan ports'
``scan_*_buffer``), gates that timing repair rebuilt (``remap*``) and copies of a tie cell.
A look at the clock nets of the three DEFs found every added cell on them named as the
clock tree's, and no cell name is left over. Cells is the total that ``flow/cells.py`` gives
on the final netlist, so taps, endcaps and fillers stand apart. No decap cell is placed.

======== =============== ====== ====== ===== ====== ========= ===== ===== ====== === ====== ========== =========
Commit   Level           Synth  Logic  Clock Hold   Repeaters Ports Remap Spares Tie Cells  Tap/endcap Fill
======== =============== ====== ====== ===== ====== ========= ===== ===== ====== === ====== ========== =========
4b568b7  itm_slice       29,556 29,202 1,878 8,600  6,634     31    0     --     1   46,346 4,752      469,112
394ae61  itm_distributor 20,054 19,790 396   5,733  14,890    215   98    --     0   41,122 6,636      533,215
4da737d  vervain_itm     1,881  1,877  79    1,525  5,839     1,107 0     --     0   10,427 11,916     1,818,265
566c4ff  itm_slice       29,556 29,219 1,889 10,204 6,376     31    13    --     1   47,733 4,872      465,345
566c4ff  itm_distributor 20,021 19,430 366   5,266  11,815    202   473   --     0   37,552 3,641      395,649
566c4ff  vervain_itm     1,881  1,877  80    802    6,103     1,140 0     --     0   10,002 11,729     1,775,725
8d32c98  itm_slice       29,652 29,386 1,874 1,903  4,268     36    410   --     1   37,878 4,872      484,143
8d32c98  itm_distributor 20,184 19,837 375   1,915  9,556     165   512   --     0   32,360 3,641      401,873
8d32c98  vervain_itm     1,881  1,877  79    167    6,434     1,115 1     --     0   9,673  11,729     1,776,439
64549a4  itm_slice       29,652 29,386 1,874 1,903  4,268     36    410   --     1   37,878 4,872      484,143
64549a4  itm_distributor 20,184 19,893 358   2,002  9,675     166   420   --     0   32,514 3,641      400,747
64549a4  vervain_itm     1,881  1,878  82    145    5,742     1,122 0     --     0   8,969  11,729     1,777,533
42a576c  itm_slice       29,652 29,386 1,874 1,903  4,268     36    410   400    1   38,278 4,872      482,699
42a576c  itm_distributor 20,184 19,672 361   2,015  8,856     1,073 504   336    0   32,817 6,553      384,707
42a576c  vervain_itm     1,881  1,878  84    185    5,592     1,265 0     96     0   9,100  11,729     1,777,194
c5bf29b  itm_distributor 20,173 19,731 349   2,146  10,645    1,068 424   336    0   34,699 6,553      379,872
c5bf29b  vervain_itm     1,881  1,878  92    165    5,615     1,275 0     96     0   9,121  11,729     1,777,022
======== =============== ====== ====== ===== ====== ========= ===== ===== ====== === ====== ========== =========

The 8d32c98 rows are layouts built in one build folder from that commit's flow, not in a
clean clone: the partitions routed at c8afb02 and taken through the ECO again at 8d32c98,
and the top after them. The 64549a4 rows are the layouts that a clean build of 64549a4
makes: its slice is that of 8d32c98, its distributor has the tighter clock tree of 50eb1a0,
and its top the port net names of a7b8f03, the repair of b42ba5c and the reset port's
buffer of 64549a4 (runs/power_and_area.rst, second round). The 42a576c rows are the
layouts of release 1.2's flow in one build folder, with spare cells at every level (make
routed-cells): in the distributor the 896 plane link drivers count as port buffers. The
c5bf29b rows are the layouts of the frame schedule change (runs/frame_schedule.rst), whose
slice is that of 42a576c byte for byte.
Their hold buffers split by the kind of pin that they pad (``make hold-report``, against
the 1.0 layouts of 566c4ff and 706da54):

=============== ============ =========== ========== ========= ============ ===========
Level           Layouts      Scan inputs Data pins  SRAM pins Output ports Other
=============== ============ =========== ========== ========= ============ ===========
itm_slice       1.0          8,445       1,184      408       98           69
itm_slice       8d32c98      536         1,002      302       2            61
itm_distributor 1.0          1,471       3,280      26        281          208
itm_distributor 8d32c98      12          1,520      67        0            316
vervain_itm     1.0          12          388        0         368          34
vervain_itm     8d32c98      0           154        0         0            13
itm_slice       64549a4      536         1,002      302       2            61
itm_distributor 64549a4      14          1,425      129       0            434
vervain_itm     64549a4      0           69         0         0            76
=============== ============ =========== ========== ========= ============ ===========

The repeaters split into ``rebuffer``, ``load_slew``, ``max_length`` and ``wire`` cells as
4,914, 644, 1,076 and 0 in the slice, 10,740, 1,921, 2,228 and 1 in the distributor, and
3,291, 2,417, 119 and 12 at the top. Synth is the cell count of the synthesized netlist that
each layout stands on, and its difference from Logic is the synthesized cells that repair
removed.
