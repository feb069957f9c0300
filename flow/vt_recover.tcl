# Threshold voltage back up on a routed level where setup has room, sourced by the ECO
# before it writes its database. Needs the level's corners, constraints and extracted
# parasitics loaded, and the variables out and hold_margin.
#
# Setup repair before routing sizes every cell together and swaps threshold voltages on
# paths that meet, which left more SLVT cells than release 1.0. A swap between flavours
# keeps the cell's footprint and pins, so it needs no new routing. Each round swaps the
# cells whose paths keep the most room, and takes back those that then fall below the floor.
set vt_floor 20.0
set vt_setup_floor [expr {min($vt_floor, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
set vt_hold_floor [expr {min($hold_margin, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]

# Setup slack through a cell's outputs; 1e6 where no timed path runs through it, as in the
# clock tree, whose cells keep their flavour
proc vt_slack {inst} {
  set worst 1e6
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup slack of the cells around one: the drivers of the nets that it loads, whose delay
# follows its input capacitance, and the cells that it drives, whose output slew follows
# its own, even where its own path has room
proc vt_neighbour_slack {inst} {
  set worst 1e6
  set cell [get_cells [$inst getName]]
  set pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]] \
    -filter "direction == output"]
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
    -filter "direction == input"] {
    lappend pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]
  }
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slowest transition at a cell's outputs. A slower flavour drives a long net with a slower
# edge: a repeater swapped to RVT broke the 320 ps limit at SS on its net in the distributor.
proc vt_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
set vt_slew_bound 120.0
set vt_slew_misses [sta::max_slew_violation_count]

proc vt_master {inst flavour} {
  set name [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$flavour"]
  return [[ord::get_db] findMaster $name]
}

proc vt_flavour_count {flavour} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "*_ASAP7_75t_$flavour" [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set vt_report [open $out/eco_vt.rpt w]
puts $vt_report [format "before: %d SLVT, %d LVT cells, setup %.1f ps, hold %.1f ps, floor %.1f ps" \
  [vt_flavour_count SL] [vt_flavour_count L] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] $vt_floor]

# Rounds: SLVT to RVT where a path keeps 40 ps over the floor, else to LVT where it keeps 15
foreach {flavour room} {R 40 L 15 R 25 L 8} {
  set swapped {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch]} {
      continue
    }
    set slack [vt_slack $inst]
    if {$slack < $vt_floor + $room || $slack >= 1e6 || [vt_slew $inst] > $vt_slew_bound} {
      continue
    }
    set target [vt_master $inst $flavour]
    if {$target eq "NULL"} {
      continue
    }
    lappend swapped [list $inst [$inst getMaster]]
    $inst swapMaster $target
  }

  # Swaps whose cells, or the cells around them, now sit on a path under the floor go back
  set undone 0
  foreach entry $swapped {
    lassign $entry inst master
    if {[vt_slack $inst] < $vt_floor || [vt_neighbour_slack $inst] < $vt_floor} {
      $inst swapMaster $master
      incr undone
    }
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts $vt_report [format "to %s with %d ps of room: %d swapped, %d taken back, setup %.1f ps, hold %.1f ps" \
    $flavour $room [llength $swapped] $undone $setup $hold]
  if {$setup < $vt_setup_floor - 0.05 || $hold < $vt_hold_floor - 0.05} {
    error "threshold recovery: setup $setup ps or hold $hold ps below the floor"
  }
}
if {[sta::max_slew_violation_count] > $vt_slew_misses} {
  error "threshold recovery: [sta::max_slew_violation_count] slew misses after the swaps, $vt_slew_misses before"
}
puts $vt_report [format "after: %d SLVT, %d LVT cells" [vt_flavour_count SL] [vt_flavour_count L]]
close $vt_report
