# Slice floorplan: ingress on the west, the SRAM band, queue control on the east
set core [ord::get_core_area]
lassign $core core_x core_y core_right core_top

# macros sit on the 0.048 um grid of their M4 pins
set band_y [expr {ceil($core_y / 0.048 - 1e-6) * 0.048}]

# SRAM band. Quarter i of both cell groups forms a face-to-face pair (MY then R0)
# around a 14 um channel that holds that quarter's write fan-out and read mux.
# The two link SRAMs stand one above the other at the band's east end, pins east,
# four M4 tracks apart: abutted, the lower one's top VDD rail and the upper one's
# bottom VSS rail, both 0.096 um wide, stand 0.048 um apart against the 0.072 um that
# wide M4 needs.
set ingress_width 50.0
set pair_channel 14.0
set cell_width 16.72
set link_height 42.0
set link_gap 0.192

set cell_srams [instances_of fakeram_256x128]
set link_srams [instances_of fakeram7_256x34]
if {[llength $cell_srams] != 8 || [llength $link_srams] != 2} {
  error "slice floorplan: expected 8 cell SRAMs and 2 link SRAMs, found [llength $cell_srams] and [llength $link_srams]"
}

set x [expr {$core_x + $ingress_width}]
for {set quarter 0} {$quarter < 4} {incr quarter} {
  place_macro -macro_name [lindex $cell_srams $quarter] -location [list $x $band_y] -orientation MY -exact
  set x [expr {$x + $cell_width + $pair_channel}]
  place_macro -macro_name [lindex $cell_srams [expr {$quarter + 4}]] -location [list $x $band_y] -orientation R0 -exact
  set x [expr {$x + $cell_width}]
}
set y $band_y
foreach name $link_srams {
  place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
  set y [expr {$y + $link_height + $link_gap}]
}

# Pins: line side west, plane side and frame control east with the register bus,
# clock, reset and scan in the middle of the east edge
set top [expr {$slice_height - $margin_y}]
place_pins_along [spread [concat in_valid in_first [port_bits in_data] in_ready] $top $margin_y] left
set control [concat clk rst_n scan_en test_mode [port_bits scan_in] [port_bits scan_out] reg_req reg_write \
  [port_bits reg_addr] [port_bits reg_wdata] reg_ack [port_bits reg_rdata]]
place_pins_along [slice_east_pins $control] right
