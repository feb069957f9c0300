# Fill and final checks of a routed level, then its database, DEF and netlist
source flow/common.tcl

# The router's own steps, from the hook file that the make rules pass
source $::env(FLOW_HOOKS)

read_db $out/eco.odb
set_thread_count $::env(FLOW_THREADS)

# Every gap in the rows gets a filler of its neighbours' threshold voltage. Decap
# cells are left out because, placed after routing, their M1 can break spacing to
# the wires beside them.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect

# Checks: legal placement, antennas, the router's rules, and wiring by metal
check_placement -verbose -report_file_name $out/final_placement.rpt
set antennas [check_antennas -report_file $out/final_antenna.rpt]
drt::check_drc -output_file $out/final_drc.rpt
set markers 0
set report [open $out/final_drc.rpt r]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
set wiring [count_wiring_faults]
set summary [open $out/final_checks.rpt w]
puts $summary "antenna violations $antennas"
puts $summary "drc markers $markers"
puts $summary "wiring faults $wiring"
close $summary
puts "final: $antennas antenna violations, $markers DRC markers, $wiring wiring faults"

# Database and DEF go out before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $out/final.v
