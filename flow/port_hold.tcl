# Worst hold slack of a finished partition's port paths, by interface, at SS and FF
set level $::env(FLOW_LEVEL)
source flow/corners.tcl

read_db $out/final.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out/$level.spef
}

# Ports by interface: bus bits together, and the four slices' or eight planes' alike
set groups {}
foreach port [all_inputs -no_clocks] {
  dict lappend groups [list in [regsub {^(slice|plane)[0-9]_} [regsub {\[[0-9]+\]$} [get_full_name $port] {}] {\1*_}]] $port
}
foreach port [all_outputs] {
  dict lappend groups [list out [regsub {^(slice|plane)[0-9]_} [regsub {\[[0-9]+\]$} [get_full_name $port] {}] {\1*_}]] $port
}

set report [open $out/final_port_hold.rpt w]
puts $report [format "%-4s %-20s %6s %9s %9s" side ports count "hold SS" "hold FF"]
foreach key [lsort [dict keys $groups]] {
  lassign $key side name
  set ports [dict get $groups $key]
  set row {}
  foreach corner {slow fast} {
    set options [list -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack]
    if {$side eq "in"} {
      set found [find_timing_paths -from $ports {*}$options]
    } else {
      set found [find_timing_paths -to $ports {*}$options]
    }
    lappend row [expr {[llength $found] ? [format %.1f [sta::time_sta_ui [[lindex $found 0] slack]]] : "-"}]
  }
  puts $report [format "%-4s %-20s %6d %9s %9s" $side $name [llength $ports] {*}$row]
}
close $report
