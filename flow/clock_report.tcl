# Clock insertion and skew of one level, at SS and FF, on a saved stage
set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_FROM)
source flow/corners.tcl

read_db $out/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {$stage eq "cts"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $out/$level.spef
  }
}

# Rising-edge latency of one clock pin at one corner, midway between early and late;
# a macro's own tree, where its Liberty gives one, is added.
proc pin_latency {pin corner {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

# Registers, clock gates and macros by kind; port registers are those that an
# input reaches or an output is reached from
set ports {}
set ends [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only] \
  [get_fanin -to [all_outputs] -startpoints_only]]
foreach pin $ends {
  set name [get_full_name $pin]
  if {[string first / $name] > 0} {
    dict set ports [string range $name 0 [string last / $name]-1] 1
  }
}
set groups {registers {} ports {} gates {} macros {}}
foreach pin [get_pins -hierarchical */CLK] {
  set master [get_property [get_property $pin instance] ref_name]
  if {[string match ICG* $master]} {
    dict lappend groups gates $pin
  } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
    dict lappend groups registers $pin
    if {[dict exists $ports [get_full_name [get_property $pin instance]]]} {
      dict lappend groups ports $pin
    }
  }
}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] in {fakeram_256x128 fakeram7_256x34 fakeram7_64x256 itm_slice itm_distributor}} {
    dict lappend groups macros [get_pins -of_objects $inst -filter "name == clk"]
  }
}

set report [open $out/${stage}_clock.rpt w]
puts $report [format "%-6s %-10s %6s %8s %8s %8s" corner kind pins least mean most]
foreach corner {slow fast} {
  set mean 0.0
  dict for {kind pins} $groups {
    set times {}
    foreach pin $pins {
      set time [pin_latency $pin $corner]
      if {$time ne ""} {
        lappend times $time
        dict set latency $corner [get_full_name $pin] $time
      }
    }
    if {![llength $times]} {
      continue
    }
    set sum [tcl::mathop::+ {*}$times]
    set average [expr {$sum / [llength $times]}]
    if {$kind eq "registers"} {
      set mean $average
    }
    puts $report [format "%-6s %-10s %6d %8.1f %8.1f %8.1f" $corner $kind [llength $times] \
      [tcl::mathfunc::min {*}$times] $average [tcl::mathfunc::max {*}$times]]
    if {$kind eq "ports"} {
      set worst [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $mean)}}]]
      puts $report [format "%-6s port registers lie within %.1f ps of the registers' mean" $corner $worst]
    }
  }

  # Registers of every other clock (the top's axi_clk), under the clock's name
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    if {$name eq "clk"} {
      continue
    }
    set times {}
    foreach pin [dict get $groups registers] {
      set time [pin_latency $pin $corner $name]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {[llength $times]} {
      puts $report [format "%-6s %-10s %6d %8.1f %8.1f %8.1f" $corner $name [llength $times] \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]]
    }
  }

  # Each macro's clock pin against the registers' mean
  foreach pin [dict get $groups macros] {
    set name [get_full_name $pin]
    if {[dict exists $latency $corner $name]} {
      puts $report [format "%-6s macro %-70s %8.1f %+8.1f" $corner $name \
        [dict get $latency $corner $name] [expr {[dict get $latency $corner $name] - $mean}]]
    }
  }
}
close $report

report_clock_latency -include_internal_latency -digits 1 > $out/${stage}_clock_latency.rpt
report_clock_skew -digits 1 >> $out/${stage}_clock_latency.rpt
report_clock_skew -hold -digits 1 >> $out/${stage}_clock_latency.rpt
