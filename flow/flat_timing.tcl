# Flat timing across the levels: the top's routed netlist with each partition's, every
# instance with its own parasitics, at SS and FF with 5% OCV
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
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
}

# Netlists: the partitions' modules first, then the top that instantiates them
set partitions {
  u_slice0 itm_slice
  u_slice1 itm_slice
  u_slice2 itm_slice
  u_slice3 itm_slice
  u_distributor itm_distributor
}
foreach module {itm_slice itm_distributor vervain_itm} {
  read_verilog $build/$module/final.v
}
link_design -hier vervain_itm

# Parasitics, each corner on its own, each partition instance under its path
foreach corner {slow fast} {
  read_spef -corner $corner $build/vervain_itm/vervain_itm.spef
  foreach {instance module} $partitions {
    read_spef -corner $corner -path $instance $build/$module/$module.spef
  }
}

# The top's constraints with the trees built. The SRAMs inside the partitions
# keep the 10% derate of their own constraints, since they have one timing view.
set ::clock_tree_built 1
read_sdc constraints/vervain_itm.func.sdc
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
set_propagated_clock [all_clocks]

# Worst slack of the paths through a set of pins, or "-" where none passes
proc worst {pins delay corner} {
  set ends [find_timing_paths -through $pins -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return "-"
  }
  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

# Paths into and out of each partition instance
set report [open $out/flat_timing.rpt w]
puts $report [format "%-14s %-4s %10s %10s %10s %10s" instance side "setup SS" "hold SS" "setup FF" "hold FF"]
set failing 0
foreach {instance module} $partitions {
  foreach side {in out} {
    set direction [expr {$side eq "in" ? "input" : "output"}]
    set pins [get_pins -filter "direction == $direction" $instance/*]
    set row {}
    foreach corner {slow fast} {
      foreach delay {max min} {
        set slack [worst $pins $delay $corner]
        lappend row $slack
        if {$slack ne "-" && $slack < 0} {
          incr failing
        }
      }
    }
    puts $report [format "%-14s %-4s %10s %10s %10s %10s" $instance $side {*}$row]
  }
}

# Every path, boundaries or not
set row {}
foreach corner {slow fast} {
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    lappend row [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
  }
}
puts $report [format "%-14s %-4s %10s %10s %10s %10s" all all {*}$row]

# Start and end points of each level: its registers, and the top's ports
set levels [concat top [dict keys $partitions]]
foreach level $levels {
  dict set level_starts $level {}
  dict set level_ends $level {}
}
dict set level_starts top [all_inputs -no_clocks]
dict set level_ends top [all_outputs]
foreach pin [all_registers -clock_pins] {
  set level [lindex [split [get_full_name $pin] /] 0]
  dict lappend level_starts [expr {[dict exists $partitions $level] ? $level : "top"}] $pin
}
foreach pin [all_registers -data_pins] {
  set level [lindex [split [get_full_name $pin] /] 0]
  dict lappend level_ends [expr {[dict exists $partitions $level] ? $level : "top"}] $pin
}

# Hold of the paths from one level to another. Every partition port is a register
# through at most a buffer, so a path from one level's registers through another
# partition's inputs ends in that partition. Two -through lists would miss the nets
# that run straight from one partition's pin to the other's.
proc pair_hold {from to corner} {
  global level_starts level_ends
  set options [list -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack]
  if {$to eq "top"} {
    set found [find_timing_paths -from [dict get $level_starts $from] -to [dict get $level_ends top] {*}$options]
  } else {
    set found [find_timing_paths -from [dict get $level_starts $from] -through [get_pins -filter "direction == input" $to/*] {*}$options]
  }
  if {![llength $found]} {
    return "-"
  }
  return [format %.1f [sta::time_sta_ui [[lindex $found 0] slack]]]
}

puts $report ""
puts $report [format "%-14s %-14s %10s %10s" from to "hold SS" "hold FF"]
foreach from $levels {
  foreach to $levels {
    if {$from eq $to} {
      continue
    }
    set row [list [pair_hold $from $to slow] [pair_hold $from $to fast]]
    if {[lindex $row 0] eq "-" && [lindex $row 1] eq "-"} {
      continue
    }
    foreach slack $row {
      if {$slack ne "-" && $slack < 0} {
        incr failing
      }
    }
    puts $report [format "%-14s %-14s %10s %10s" $from $to {*}$row]
  }
}
puts $report "boundary checks that fail: $failing"
close $report

# The worst boundary paths in full
set paths $out/flat_paths.rpt
file delete $paths
foreach {instance module} $partitions {
  set pins [get_pins $instance/*]
  report_checks -through $pins -path_delay max -scenes slow -group_path_count 2 -digits 1 >> $paths
  report_checks -through $pins -path_delay min -scenes fast -group_path_count 2 -digits 1 >> $paths
}

# Figures for the partitions' minimum port delays, at FF. Each level's registers have a
# mean clock arrival, midway between early and late as the port budgets count it. For
# each group of partition ports we give the launching side's earliest arrival at its own
# pin from its level's mean (for a top port, the top's mean), the shortest way across
# the top, and the earliest arrival at the receiving pin from the receiver's mean.
proc early_arrival {pin} {
  # a pin that nothing inside reads has no arrival, and the timer says so as an error
  if {[catch {with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]}]} {
    return ""
  }
  set times [lmap {match time} [regexp -all -inline {\(clk \^\) [rf] ([-0-9.]+):} $text] {set time}]
  return [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : ""}]
}

set register_times {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    set level [lindex [split [get_full_name $pin] /] 0]
    dict lappend register_times [expr {[dict exists $partitions $level] ? $level : "top"}] [expr {($early + $late) / 2.0}]
  }
}
dict for {level times} $register_times {
  dict set mean $level [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The launching pin of a partition input: back through the top's buffers to another
# partition's pin, a top register or a top port
proc launching_pin {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set port [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $port]} {
      return [list top $port]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      return {}
    }
    set level [lindex [split [get_full_name $driver] /] 0]
    if {[get_property $driver is_hierarchical]} {
      return [list $level $driver]
    }
    set instance [get_property $driver instance]
    if {![regexp {^(BUF|HB|INV)} [get_property $instance ref_name]]} {
      return [list top $driver]
    }
    set net [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == input"]]
  }
}

set rows {}
foreach {instance module} $partitions {
  foreach pin [get_pins -filter "direction == input" $instance/*] {
    set name [lindex [split [get_full_name $pin] /] end]
    set arrival [early_arrival $pin]
    set launch [launching_pin $pin]
    if {$name eq "clk" || $arrival eq "" || ![llength $launch]} {
      continue
    }
    lassign $launch from source
    set start [early_arrival $source]
    if {$start eq ""} {
      continue
    }
    set group [regsub {^(slice|plane)[0-9]_} [regsub {\[[0-9]+\]$} $name {}] {\1*_}]
    set key [list $module $group [expr {[dict exists $partitions $from] ? [dict get $partitions $from] : "top"}]]
    set row [list [expr {$start - [dict get $mean $from]}] [expr {$arrival - $start}] \
      [expr {$arrival - [dict get $mean $instance]}]]
    if {[dict exists $rows $key]} {
      set row [lmap old [dict get $rows $key] new $row {expr {min($old, $new)}}]
    }
    dict set rows $key $row
  }
}

# Partition outputs that the top receives: forward through the top's buffers to a top
# register or port
proc top_receivers {pin} {
  set found {}
  set nets [list [get_nets -of_objects $pin]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      lappend found {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $load is_hierarchical]} {
          continue
        }
        set instance [get_property $load instance]
        if {[regexp {^(BUF|HB|INV)} [get_property $instance ref_name]]} {
          lappend next [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == output"]]
        } else {
          lappend found $load
        }
      }
    }
    set nets $next
  }
  return $found
}

set outputs {}
foreach {instance module} $partitions {
  foreach pin [get_pins -filter "direction == output" $instance/*] {
    set name [lindex [split [get_full_name $pin] /] end]
    set start [early_arrival $pin]
    if {$start eq ""} {
      continue
    }
    set path ""
    foreach receiver [top_receivers $pin] {
      set arrival [early_arrival $receiver]
      if {$arrival ne "" && ($path eq "" || $arrival - $start < $path)} {
        set path [expr {$arrival - $start}]
      }
    }
    set key [list $module [regsub {^(slice|plane)[0-9]_} [regsub {\[[0-9]+\]$} $name {}] {\1*_}]]
    set row [list [expr {$start - [dict get $mean $instance]}] [expr {$path eq "" ? 1e9 : $path}]]
    if {[dict exists $outputs $key]} {
      set row [lmap old [dict get $outputs $key] new $row {expr {min($old, $new)}}]
    }
    dict set outputs $key $row
  }
}

set budgets [open $out/flat_budgets.rpt w]
puts $budgets "Register mean clock arrival at FF (ps)"
dict for {level time} $mean {
  puts $budgets [format "  %-14s %7.1f" $level $time]
}
puts $budgets ""
puts $budgets "Partition inputs at FF, earliest of each group (ps)"
puts $budgets [format "  %-16s %-18s %-16s %12s %9s %9s" receiver inputs "launched in" "clock-to-pin" "top path" arrival]
foreach key [lsort [dict keys $rows]] {
  puts $budgets [format "  %-16s %-18s %-16s %12.1f %9.1f %9.1f" {*}$key {*}[dict get $rows $key]]
}
puts $budgets ""
puts $budgets "Partition outputs at FF, earliest of each group (ps); the top path leads to a top register or port"
puts $budgets [format "  %-16s %-18s %12s %9s" sender outputs "clock-to-pin" "top path"]
foreach key [lsort [dict keys $outputs]] {
  lassign [dict get $outputs $key] clock_to_pin path
  puts $budgets [format "  %-16s %-18s %12.1f %9s" {*}$key $clock_to_pin [expr {$path == 1e9 ? "-" : [format %.1f $path]}]]
}
close $budgets
