# Distributor floorplan: crossbar and links on the west, the FIFO column at the east edge
set core [ord::get_core_area]
lassign $core core_x core_y core_right core_top

# FIFO column, plane 0 at the north, flush with the east edge, pins facing west to the
# crossbar. Each plane's link sender and status receiver stand west of its macro too,
# so that only its 130 link bits and 32 status bits cross the macro, on M6, to the
# east pins, and the crossbar gets every row of the core.
set fifo_width 33.25
set fifo_height 46.8

set fifos [instances_of fakeram7_64x256]
if {[llength $fifos] != 8} {
  error "distributor floorplan: expected 8 FIFO SRAMs, found [llength $fifos]"
}

# macros sit on the 0.048 um grid of their M4 pins, the column spread evenly over the core height
set grid 0.048
set x [expr {floor(($core_right - $fifo_width) / $grid) * $grid}]
set top [expr {floor(($core_top - $fifo_height) / $grid) * $grid}]
set bottom [expr {ceil($core_y / $grid) * $grid}]
set pitch [expr {($top - $bottom) / 7.0}]
for {set plane 0} {$plane < 8} {incr plane} {
  set y [expr {round(($top - $plane * $pitch) / $grid) * $grid}]
  place_macro -macro_name [lindex $fifos $plane] -location [list $x $y] -orientation R0 -exact
}
set block [ord::get_db_block]

# Pin faces: the 521 signal pins of a FIFO take every M4 track of its west edge in two
# 12 um bands, so each needs room for its own via column before the wires spread.
# No cell may stand within a few microns of the face. The blockage stops short of
# the tap that ends each row at the 1 um halo, on the site grid.
set face_keepout 3.0
set halo 1.0
set site 0.054
set tap_width [ord::dbu_to_microns [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]]
foreach name $fifos {
  set box [[$block findInst $name] getBBox]
  set row_end [expr {floor(([ord::dbu_to_microns [$box xMin]] - $halo) / $site) * $site}]
  create_blockage -region [list [expr {$row_end - $face_keepout}] [ord::dbu_to_microns [$box yMin]] \
    [expr {$row_end - $tap_width}] [ord::dbu_to_microns [$box yMax]]]
}

# West pins face their slices: the slice's east pins, renamed, at the same heights.
# The register bus, clock, reset and scan enter in the middle, facing the channel
# between slices 1 and 2.
set renames {cell_valid valid cell_first first cell_pad pad cell_data data}
for {set s 0} {$s < 4} {incr s} {
  set offset [expr {[set slice${s}_y] - $distributor_y}]
  set pins {}
  foreach pin [slice_east_pins] {
    lassign $pin name along
    set base [lindex [split $name {[}] 0]
    set port [string map [list $base slice${s}_[string map $renames $base]] $name]
    lappend pins [list $port [expr {$along + $offset}]]
  }
  place_pins_along $pins left
}
set control [concat clk rst_n scan_en test_mode [port_bits scan_in] [port_bits scan_out] \
  reg_req reg_write [port_bits reg_addr] [port_bits reg_wdata] reg_ack [port_bits reg_rdata]]
set channel_top [expr {$slice1_y - $distributor_y}]
set channel_bottom [expr {$slice2_y + $slice_height - $distributor_y}]
place_pins_along [spread $control $channel_top $channel_bottom] left

# East pins: each plane's link and then its status, beside its FIFO. The FIFO column
# blocks M4 at the east edge, so they go on M6, each on the free track nearest its
# place, clear of the supply straps (pairs 0.288 um wide, 0.384 um apart, every 5.4 um)
# by the wide-metal spacing of 0.232 um.
set m6_step 0.064
set m6_offset 0.016
set strap_first [expr {$core_y + 0.513}]
set strap_clear 0.26
set tracks {}
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
for {set track 0} {$m6_offset + $track * $m6_step < $height} {incr track} {
  set y [expr {$m6_offset + $track * $m6_step}]
  set phase [expr {fmod($y - $strap_first + 5.4 * 100, 5.4)}]
  set clear 1
  foreach centre {0.0 0.384 5.4} {
    if {abs($phase - $centre) < $strap_clear} {
      set clear 0
    }
  }
  if {$clear} {
    lappend tracks $y
  }
}
set east_pins {}
for {set plane 0} {$plane < 8} {incr plane} {
  set box [$block findInst [lindex $fifos $plane]]
  set box [$box getBBox]
  set names [concat plane${plane}_valid plane${plane}_first [port_bits plane${plane}_data] \
    [port_bits plane${plane}_status]]
  lappend east_pins {*}[spread $names [ord::dbu_to_microns [$box yMax]] [ord::dbu_to_microns [$box yMin]]]
}
set next 0
foreach pin [lsort -real -index 1 $east_pins] {
  lassign $pin name along
  while {$next < [llength $tracks] - 1 && [lindex $tracks $next] < $along &&
         abs([lindex $tracks [expr {$next + 1}]] - $along) <= abs([lindex $tracks $next] - $along)} {
    incr next
  }
  if {$next >= [llength $tracks]} {
    error "distributor floorplan: no free M6 track left for $name"
  }
  place_pin -pin_name $name -layer M6 -location [list [ord::dbu_to_microns [[$block getDieArea] xMax]] [lindex $tracks $next]] -force_to_die_boundary
  incr next
}
