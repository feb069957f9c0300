# Pins in a given order along the edges

# Bits of a port of the design, lowest first
proc port_bits {name} {
  set bits {}
  foreach port [[ord::get_db_block] getBTerms] {
    set port_name [$port getName]
    if {$port_name eq $name} {
      return [list $name]
    }
    if {[string first "$name\[" $port_name] == 0} {
      lappend bits [list [string trim [string range $port_name [string length $name] end] {[]}] $port_name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Bits of a bus of a given width, lowest first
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
# reset and scan in the middle, then frame control and backlog, as {port offset}
# with offsets from the slice's south edge. The distributor's west edge mirrors the
# plane and frame groups, so their places are fixed by the port widths alone,
# and the middle group spreads over a share of 100 places whatever its width.
proc slice_plane_pins {} {
  return [concat cell_valid cell_first cell_pad [bus_bits cell_data 256]]
}

proc slice_frame_pins {} {
  return [concat frame_start frame_go [bus_bits backlog 128]]
}

proc slice_east_pins {{control {}}} {
  set plane [slice_plane_pins]
  set frame [slice_frame_pins]
  set middle 100
  set places [expr {[llength $plane] + $middle + [llength $frame]}]
  set top [expr {$::slice_height - $::margin_y}]
  set step [expr {($top - $::margin_y) / $places}]
  set plane_end [expr {$top - [llength $plane] * $step}]
  set frame_start [expr {$plane_end - $middle * $step}]
  return [concat [spread $plane $top $plane_end] [spread $control $plane_end $frame_start] \
    [spread $frame $frame_start $::margin_y]]
}
