# Pins in a given order along the edges

# Bits of a bus, lowest first
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Positions that spread the pins evenly from `from` to `to` (um along the edge,
# either way round), as a list of {port position}
proc spread {names from to} {
  set step [expr {double($to - $from) / [llength $names]}]
  set pins {}
  set index 0
  foreach name $names {
    lappend pins [list $name [expr {$from + ($index + 0.5) * $step}]]
    incr index
  }
  return $pins
}

# Places {port position} pairs on one edge. Neighbours alternate between the two
# layers, and each pin goes to the nearest free track of its layer.
proc place_pins_along {pins edge {layers {M4 M6}}} {
  set die [ord::get_die_area]
  set index 0
  foreach pin $pins {
    lassign $pin name along
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      left   { set location [list [lindex $die 0] $along] }
      right  { set location [list [lindex $die 2] $along] }
      bottom { set location [list $along [lindex $die 1]] }
      top    { set location [list $along [lindex $die 3]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# East edge of a slice, north to south: plane side, then the register bus, clock,
# reset and scan in the middle, then frame control and backlog. Offsets count from
# the slice's south edge; the distributor's west edge mirrors the outer two groups.
proc slice_east_groups {} {
  set plane [concat cell_valid cell_first cell_pad [bus_bits cell_data 256]]
  set control [concat clk rst_n scan_en test_mode \
    [bus_bits scan_in 8] [bus_bits scan_out 8] reg_req reg_write \
    [bus_bits reg_addr 12] [bus_bits reg_wdata 32] reg_ack [bus_bits reg_rdata 32]]
  set frame [concat frame_start frame_go [bus_bits backlog 128]]
  return [list $plane $control $frame]
}

proc slice_east_pins {} {
  set top [expr {$::slice_height - $::margin_y}]
  return [spread [concat {*}[slice_east_groups]] $top $::margin_y]
}
