# Timing ECO on a routed level: repair the last setup and hold misses, reroute only what changed
set level $::env(FLOW_LEVEL)
source flow/corners.tcl

# The router's own steps, from the hook file that the make rules pass
source $::env(FLOW_HOOKS)

read_db $out/route.odb
source flow/padding.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
use_extraction_rules $platform/rcx_patterns.rules
if {$level eq "vervain_itm"} {
  set_routing_layers -signal M2-M7 -clock M2-M7
} else {
  set_routing_layers -signal M2-M6 -clock M2-M6
}

# Parasitics: sign-off's own files where given (FLOW_SPEF_DIR/slow.spef and
# fast.spef), else a fresh extraction
if {[info exists ::env(FLOW_SPEF_DIR)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF_DIR)/$corner.spef
  }
} else {
  extract_for_timing
}

# Slew, capacitance and fanout misses, counted on the extracted wires with the scan
# enable and test mode nets timed too
proc electrical_misses {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $count
}

# The ECO aims past the margins that flat timing across the levels eats
set setup_margin 5
set hold_margin [expr {$level eq "vervain_itm" ? 4 : 8}]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [electrical_misses]
set report [open $out/eco.rpt w]
puts $report [format "before: setup %.1f ps, hold %.1f ps, %d slew, load and fanout misses" $setup_slack $hold_slack $electrical]
if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin && $electrical == 0} {
  puts $report "nothing to repair"
  close $report
  source flow/vt_recover.tcl
  write_db $out/eco.odb
  exit
}

# Each net's pins and their cells' places, to find the nets that the repair touches
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_pins $net]
  }
}

# Repair. Cells that stand keep their places while the new ones are legalized.
global_route -start_incremental

# Hold buffers that the clock-tree stage put in front of a register on the placed
# estimate can outlast their need once the clock is routed. On a path that misses setup,
# one such buffer goes, or becomes the smallest delay cell, where that recovers the miss
# and the endpoint's hold slack at FF stays above the margin. A buffer's FF delay is
# taken as 0.4 of its SS delay (about a third was measured on the slice's line inputs).
set small_delay [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set small_ss 36.0
set removed 0
set swapped 0
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $setup_margin] {
  set endpoint [get_property $path endpoint]
  set need [expr {$setup_margin - [get_property $path slack]}]
  set room [expr {[get_property $endpoint slack_min] - $hold_margin - 5.0}]
  set best ""
  set best_loss 1e9
  set previous ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {$previous ne "" && [regexp {^(hold\d+)/Y$} $name -> buffer]} {
      set delay [expr {[get_property $point arrival] - $previous}]
      foreach {action gain} [list remove $delay swap [expr {$delay - $small_ss}]] {
        set loss [expr {0.4 * $gain}]
        if {$gain >= $need && $loss <= $room && $loss < $best_loss} {
          set best [list $action $buffer]
          set best_loss $loss
        }
      }
    }
    set previous [get_property $point arrival]
  }
  if {$best eq ""} {
    continue
  }
  lassign $best action buffer
  set inst [$block findInst $buffer]
  if {$action eq "swap"} {
    $inst swapMaster $small_delay
    incr swapped
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts $report "hold buffers on setup misses: $removed taken off, $swapped made the smallest delay cell"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Routes that the router lengthened round a crowded region can break the slew limit
# that the placed estimate met, so slew and load are repaired again on the real wires
# before setup and hold.
if {$electrical > 0} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_slew_and_load -slew_margin 10 -cap_margin 5
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
repair_timing_in_place -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the touched nets go; the router lays them again
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
global_route -end_incremental
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Timing after the ECO on fresh parasitics
extract_for_timing
puts $report "nets rerouted: $touched"

# The hold buffers of the repair and their new wires can break a slew or load limit in
# their turn (seven in the distributor), so slew and load get one more round on the
# wires as now routed.
set electrical [electrical_misses]
if {$electrical > 0} {
  set before {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set before [$net getName] [net_pins $net]
    }
  }
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_slew_and_load -slew_margin 10 -cap_margin 5
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1
  extract_for_timing
  puts $report "slew and load round: $electrical misses, nets rerouted: $touched"
}
puts $report [format "after: setup %.1f ps, hold %.1f ps, %d slew, load and fanout misses" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [electrical_misses]]
close $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end >> $out/eco.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $out/eco.rpt
}

source flow/vt_recover.tcl
write_db $out/eco.odb
