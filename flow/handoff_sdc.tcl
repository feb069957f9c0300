# Constraints of one mode of a finished level as one file, for hand-off: the committed
# SDC read on the routed layout at SS, with the port budgets counted from the register
# nearest the mean clock arrival, and the clocks propagated
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set out $::env(FLOW_OUT)
set mode $::env(FLOW_MODE)
set_thread_count $::env(FLOW_THREADS)

set libs $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
  read_liberty $libs/$macro.lib
}
foreach block [split [expr {[info exists ::env(FLOW_BLOCKS)] ? $::env(FLOW_BLOCKS) : ""}]] {
  read_liberty $build/$block/${block}_SS.lib
}

read_verilog $build/$level/final.v
link_design $level
read_spef $build/$level/$level.spef

set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/$level.$mode.sdc

# The written file states no units, so they go at its head
set sdc [open $out/$level.$mode.sdc r]
set text [read $sdc]
close $sdc
set sdc [open $out/$level.$mode.sdc w]
puts $sdc "# $level, $mode mode: times in ps, capacitances in fF, as in the kit's Liberty"
puts -nonewline $sdc $text
close $sdc
