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
