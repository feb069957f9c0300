# Synthesis of one level at the SS corner; run from the repository root as
#   gatesyn tools/synth.tcl TOP OUT SDC BLACKBOXES FILES..
lassign $argv top out sdc blackboxes
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM

# Libraries: RVT first, so that it sets the units and gives the flops
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty [list $libs/fakeram_256x128.lib $libs/fakeram7_256x34.lib $libs/fakeram7_64x256.lib]

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram7_256x34.lef \
  $platform/lef/fakeram7_64x256.lef]
flow_source $platform/setRC.tcl

# Cells: every flop must have a scan twin of the same polarity (DFFHQNx1 becomes
# SDFHx1 after the floorplan). The fractional drives (xp) stay in use, because
# without them the slice comes out about a fifth larger.
set_dont_use [list DFF* DHL* DLL* SDF* ICG*]
unset_dont_use [list DFFHQNx1_ASAP7_75t_R ICGx1_ASAP7_75t_R]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers stay as written, so that sign-off can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set boxes {}
foreach box $blackboxes {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes $sources
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
synthesize -effort high -stages $out/stages

# Results
write_netlist $out/synth.v
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_checks -path_count 20 -group_path_count 20 > $out/synth_paths.rpt
write_register_record $out/synth_registers.tsv
