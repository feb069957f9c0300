# Parasitics of a finished level, and its timing at SS and FF on them
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

set libs $platform/lib/NLDM
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  }
  foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
    read_liberty -corner $corner $libs/$macro.lib
  }
  foreach block [split [expr {[info exists ::env(FLOW_BLOCKS)] ? $::env(FLOW_BLOCKS) : ""}]] {
    read_liberty -corner $corner $out/../$block/${block}_$process.lib
  }
}

read_db $out/final.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# The kit has one set of extraction rules, so one file serves both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$level.spef

# Each corner reads the file on its own, as sign-off does
foreach corner {slow fast} {
  read_spef -corner $corner $out/$level.spef
}
set report $out/final_timing.rpt
file delete $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $report
}
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew input_pins} -digits 1 > $out/final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew input_pins} -digits 1 >> $out/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.rpt

# Limits on the nets that case analysis holds constant, as in the other mode
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators >> $out/final_electrical.rpt
