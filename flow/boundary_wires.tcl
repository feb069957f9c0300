# The top's share of every path between levels at one corner, as the top is timed on
# the partitions' views: from a top input port or a partition's output pin to the
# partition input pin or top output port that it reaches, for the budget check
# (scripts/budget_match.py)
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set out $::env(FLOW_OUT)
set process $::env(FLOW_CORNER)
set_thread_count $::env(FLOW_THREADS)

set libs $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
  read_liberty $libs/$macro.lib
}
set partitions {itm_slice itm_distributor}
foreach block $partitions {
  read_liberty $build/$block/${block}_$process.lib
}

read_verilog $build/vervain_itm/final.v
link_design vervain_itm
read_spef $build/vervain_itm/vervain_itm.spef

# The top's functional constraints, drivers and loads kept, with every port delay 0
# from its clock's edge, so that a top input's arrival is the top's own share
set port_clock {}
proc keep_port_clock {args} {
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  foreach port [get_ports [lindex $args end]] {
    dict set ::port_clock [get_full_name $port] $clock
  }
}
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
}
proc set_input_delay {args} { keep_port_clock {*}$args }
proc set_output_delay {args} { keep_port_clock {*}$args }
set ::clock_tree_built 1
read_sdc constraints/vervain_itm.func.sdc
foreach command {set_input_delay set_output_delay} {
  rename $command ""
  rename sdc_$command $command
}
set_propagated_clock [all_clocks]
dict for {name clock} $port_clock {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# Latest paths at the slow corner, earliest at the fast one
set delay [expr {$process eq "FF" ? "min" : "max"}]

# Partition input pins and top output ports, each edge at its end
set ends {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] in $partitions} {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[get_property $pin name] ne "clk"} {
        lappend ends $pin
      }
    }
  }
}
set ends [concat $ends [all_outputs]]

# Where the path starts and when: a top input port at its clock's edge, so that its
# driver counts as the top's, a partition's output pin, or a register of the top's
# own logic
proc source_point {points} {
  set first [get_property [lindex $points 0] pin]
  set name [get_full_name $first]
  if {[string first / $name] < 0} {
    return [list $name 0 0.0]
  }
  set instance [get_property $first instance]
  if {[get_property $instance ref_name] in $::partitions} {
    return [list $name 0 [get_property [lindex $points 0] arrival]]
  }
  return [list "top:[get_property $instance ref_name]" 0 [get_property [lindex $points 0] arrival]]
}

set report [open $out/boundary_$process.tsv w]
puts $report "end\tedge\tsource\tsource_ps\tend_ps\tcells"
foreach end $ends {
  foreach edge {rise fall} {
    set paths [find_timing_paths -path_delay $delay -${edge}_to $end -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts $report [join [list [get_full_name $end] $edge - - - -] "\t"]
      continue
    }
    set points [get_property [lindex $paths 0] points]
    lassign [source_point $points] source index start
    set arrival [get_property [lindex $points end] arrival]

    # Masters passed on the way, each output pin once
    set cells {}
    foreach point [lrange $points [expr {$index + 1}] end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend cells [get_property [get_property $pin instance] ref_name]
      }
    }
    puts $report [join [list [get_full_name $end] $edge $source [format %.2f $start] [format %.2f $arrival] \
      [expr {[llength $cells] ? [join $cells ,] : "-"}]] "\t"]
  }
}
close $report
