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

# Timing repair on the extracted wires of a detailed route
proc repair_routed {args} {
  repair_routed_timing {*}$args
}

# Router markers counted again into a report, without routing
proc count_router_markers {report} {
  detailed_route -check_only -output_drc $report
}

# Timing repair that moves no cell already placed
proc repair_timing_in_place {args} {
  repair_timing {*}$args -skip_cell_moves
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
