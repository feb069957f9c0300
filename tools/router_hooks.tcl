# laypnr's own commands and options, behind the steps that the stages of flow/ call

# Extraction rules for every later extraction of the session
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Parasitics of the routed wires, handed straight to the timer
proc extract_for_timing {} {
  extract_parasitics -for_timing
}

# Extraction that keeps its result despite opens and shorts
proc extract_despite_faults {args} {
  extract_parasitics {*}$args -allow_connection_faults
}

# Timing repair on the extracted wires of a detailed route; hold padding stops at the margin
proc repair_routed {args} {
  repair_routed_timing {*}$args -hold_args {-hold_missed_only}
}

# Router markers counted again into a report, without routing
proc count_router_markers {report} {
  detailed_route -check_only -output_drc $report
}

# Timing repair that moves no cell already placed; hold padding stops at the margin
proc repair_timing_in_place {args} {
  repair_timing {*}$args -skip_cell_moves -hold_missed_only
}

# Timing repair whose hold padding stops at the margin. By default the router's repair
# pads ends that already meet the margin, and a distributor ECO that found one end short
# added 1,759 hold buffers.
proc repair_timing_to_margin {args} {
  repair_timing {*}$args -hold_missed_only
}

# Wiring faults by metal, as a count
proc count_wiring_faults {} {
  return [check_wiring]
}

# Port buffers that later repairs must keep
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Clock tree whose skew and slew the builder must keep within the bounds given (ps)
proc build_clock_tree {max_skew max_slew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew -max_slew $max_slew
}
