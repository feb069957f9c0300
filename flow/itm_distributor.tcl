# Distributor floorplan: crossbar on the west, the FIFO column, link registers on the east
set core [ord::get_core_area]
lassign $core core_x core_y core_right core_top

# FIFO column, plane 0 at the north, pins facing west to the crossbar. Each plane's
# link register sits in a strip east of its macro; the strip holds 14 um of rows
# beside the 1 um halo, because narrower rows beside a macro get no taps.
set link_strip 15.0
set fifo_width 33.25
set fifo_height 46.8

set fifos [instances_of fakeram7_64x256]
if {[llength $fifos] != 8} {
  error "distributor floorplan: expected 8 FIFO SRAMs, found [llength $fifos]"
}

# macros sit on the 0.048 um grid of their M4 pins, the column spread evenly over the core height
set grid 0.048
set x [expr {floor(($core_right - $link_strip - $fifo_width) / $grid) * $grid}]
set top [expr {floor(($core_top - $fifo_height) / $grid) * $grid}]
set bottom [expr {ceil($core_y / $grid) * $grid}]
set pitch [expr {($top - $bottom) / 7.0}]
for {set plane 0} {$plane < 8} {incr plane} {
  set y [expr {round(($top - $plane * $pitch) / $grid) * $grid}]
  place_macro -macro_name [lindex $fifos $plane] -location [list $x $y] -orientation R0 -exact
}

# Each plane's status receiver stays in the strip beside its FIFO, next to its
# status pins: the decode onto the bitmap enables has only 465 ps inside, and the
# bitmap registers would otherwise drift towards the backlog logic at mid-height.
set block [ord::get_db_block]
set strip_x [expr {$x + $fifo_width + 1.0}]
for {set plane 0} {$plane < 8} {incr plane} {
  set box [[$block findInst [lindex $fifos $plane]] getBBox]
  set region [odb::dbRegion_create $block plane${plane}_status]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $strip_x] [$box yMin] [ord::microns_to_dbu $core_right] [$box yMax]
  set group [odb::dbGroup_create $region plane${plane}_status]
  set prefix "g_plane\[$plane\].u_status."
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      $group addInst $inst
    }
  }
  if {[llength [$group getInsts]] == 0} {
    error "distributor floorplan: no status receiver found for plane $plane"
  }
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

# East pins: each plane's link and then its status, beside its FIFO
for {set plane 0} {$plane < 8} {incr plane} {
  set box [[[ord::get_db_block] findInst [lindex $fifos $plane]] getBBox]
  set names [concat plane${plane}_valid plane${plane}_first [port_bits plane${plane}_data] \
    [port_bits plane${plane}_status]]
  place_pins_along [spread $names [ord::dbu_to_microns [$box yMax]] [ord::dbu_to_microns [$box yMin]]] right
}
