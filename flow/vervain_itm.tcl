# Top floorplan: slices stacked north to south on the west, the distributor beside
# them, the top's own logic in the north strip, the channels and the east region
set block [ord::get_db_block]

# Partitions, slice 0 at the north
for {set s 0} {$s < 4} {incr s} {
  place_macro -macro_name u_slice$s -location [list $slice_x [set slice${s}_y]] -orientation R0 -exact
}
place_macro -macro_name u_distributor -location [list $distributor_x $distributor_y] -orientation R0 -exact

# Keep-out for the fabric SerDes PLL: the middle fifth of the east edge, a tenth of
# the die width deep. It takes no cells, and no wires on M1 to M7.
# Its edges fall on a site and halfway up a row, so that no rail runs along them.
set site 0.054
set row 0.27
set keepout_x [expr {floor($die_width * 0.9 / $site) * $site}]
set keepout_bottom [expr {floor(($die_height * 0.4 - $row / 2) / $row) * $row + $row / 2}]
set keepout_top [expr {ceil(($die_height * 0.6 - $row / 2) / $row) * $row + $row / 2}]

# The top's M6 straps end at the keep-out, so its edges also stay 0.1 um clear of every
# strap (pairs 0.288 um wide, centred 0.513 and 0.897 um into each 5.4 um pitch), moving
# out a row at a time: on the 546 um die its lower edge fell 18 nm from a strap.
proc clear_of_m6_straps {y} {
  set phase [expr {fmod($y, 5.4)}]
  foreach centre {0.513 0.897 5.913} {
    if {abs($phase - $centre) < 0.144 + 0.1} {
      return 0
    }
  }
  return 1
}
while {![clear_of_m6_straps $keepout_bottom]} {
  set keepout_bottom [expr {$keepout_bottom - $row}]
}
while {![clear_of_m6_straps $keepout_top]} {
  set keepout_top [expr {$keepout_top + $row}]
}
create_blockage -region [list $keepout_x $keepout_bottom $die_width $keepout_top]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [ord::microns_to_dbu $keepout_x] [ord::microns_to_dbu $keepout_bottom] \
    [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $keepout_top]
}

# Rows that cross the keep-out end at its west edge, so that it gets no taps either
set edge [ord::microns_to_dbu $keepout_x]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [ord::microns_to_dbu $keepout_bottom] || [$box yMin] >= [ord::microns_to_dbu $keepout_top]} {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  set sites [expr {($edge - $row_x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
}

# West pins: each slice's line side beside that slice
for {set s 0} {$s < 4} {incr s} {
  set bottom [set slice${s}_y]
  set names [concat line${s}_valid line${s}_first [port_bits line${s}_data] line${s}_ready]
  place_pins_along [spread $names [expr {$bottom + $slice_height}] $bottom] left
}

# East pins: planes 0 to 3 above the keep-out and 4 to 7 below it, each link with
# its status beside it
set above {}
set below {}
for {set plane 0} {$plane < 8} {incr plane} {
  set names [concat plane${plane}_valid plane${plane}_first [port_bits plane${plane}_data] \
    [port_bits plane${plane}_status]]
  if {$plane < 4} {
    set above [concat $above $names]
  } else {
    set below [concat $below $names]
  }
}
place_pins_along [spread $above $die_height $keepout_top] right
place_pins_along [spread $below $keepout_bottom 0] right

# North pins: AXI4-Lite above the channel between the slices and the distributor,
# where the slave and the register hub sit. South pins: clock, resets and scan
# below the same channel, where the clock trunk and the reset stations start.
set channel_middle [expr {($slice_x + $slice_width + $distributor_x) / 2.0}]
set north [concat s_axi_awvalid s_axi_awready [port_bits s_axi_awaddr] [port_bits s_axi_awprot] \
  s_axi_wvalid s_axi_wready [port_bits s_axi_wdata] [port_bits s_axi_wstrb] \
  s_axi_bvalid s_axi_bready [port_bits s_axi_bresp] \
  s_axi_arvalid s_axi_arready [port_bits s_axi_araddr] [port_bits s_axi_arprot] \
  s_axi_rvalid s_axi_rready [port_bits s_axi_rdata] [port_bits s_axi_rresp] axi_clk axi_rst_n]
set south [concat clk rst_n scan_en test_mode [port_bits scan_in] [port_bits scan_out]]
# These pins take M3, which carries no supply strap: on M5 their wires ended beside
# the ends of the M5 straps and broke the spacing there.
set pin_step 0.4
set half [expr {[llength $north] * $pin_step / 2.0}]
place_pins_along [spread $north [expr {$channel_middle - $half}] [expr {$channel_middle + $half}]] top M3
set half [expr {[llength $south] * $pin_step / 2.0}]
place_pins_along [spread $south [expr {$channel_middle - $half}] [expr {$channel_middle + $half}]] bottom M3
