# Global and detailed routing of one level, with timing repair on each
set level $::env(FLOW_LEVEL)
source flow/corners.tcl

# The router's own steps, from the hook file that the make rules pass
source $::env(FLOW_HOOKS)

read_db $out/cts.odb
source flow/padding.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
use_extraction_rules $platform/rcx_patterns.rules

# Partitions route signals up to M6, the top up to M7; M8 and M9 carry power only
if {$level eq "vervain_itm"} {
  set_routing_layers -signal M2-M7 -clock M2-M7
} else {
  set_routing_layers -signal M2-M6 -clock M2-M6
}

# Hold margins before and after the detailed route; the top's are smaller, as in the
# clock-tree stage
set hold_margin [expr {$level eq "vervain_itm" ? 4 : 12}]
set routed_hold_margin [expr {$level eq "vervain_itm" ? 4 : 8}]

# Global route, judged for overflow and timing before the detailed route
global_route -congestion_report_file $out/route_congestion.rpt -verbose
estimate_parasitics -global_routing
set report $out/route_global.rpt
file delete $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $report
}

global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repair_slew_and_load -slew_margin 10 -cap_margin 5
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing_to_margin -setup_margin 10 -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# Nets that the repair changed are routed again at the end of each round, and in a
# crowded region (the distributor's crossbar) they can come out far longer than the
# repair assumed. Up to three more rounds follow while setup or hold fails.
for {set round 0} {$round < 3} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0 && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= 0} {
    break
  }
  global_route -start_incremental
  repair_timing_to_margin -setup_margin 10 -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  estimate_parasitics -global_routing
}

foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $report
}
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
write_db $out/global_route.odb
if {[info exists ::env(FLOW_STOP)] && $::env(FLOW_STOP) eq "global_route"} {
  exit
}

# Detailed route, then repair on extracted wires
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
repair_routed -setup_margin 5 -hold_margin $routed_hold_margin
count_router_markers $out/route_drc.rpt

# Reports on extracted wires
extract_for_timing
set report $out/route_timing.rpt
file delete $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $report
}
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1 > $out/route_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1 >> $out/route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/route_electrical.rpt
report_design_area > $out/route_area.rpt

write_db $out/route.odb
