# Parasitics of a finished level, and its timing at SS and FF on them
set level $::env(FLOW_LEVEL)
source flow/corners.tcl

# The router's own steps, from the hook file that the make rules pass
source $::env(FLOW_HOOKS)

read_db $out/final.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# The kit has one set of extraction rules, so one file serves both corners. A level
# that still has router markers keeps its parasitics despite their shorts, so that its
# views and the level above can be built; the markers stay open for its sign-off.
set checks [open $out/final_checks.rpt r]
regexp {drc markers (\d+)} [read $checks] -> markers
close $checks
if {$markers > 0} {
  puts "extract: $markers router markers are open, parasitics kept despite them"
  extract_despite_faults -ext_model_file $platform/rcx_patterns.rules
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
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
