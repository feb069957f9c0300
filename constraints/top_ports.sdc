# Top ports, from the mean clock arrival at the registers of each port's clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Line side: the segmentation block is adjacent
set_input_delay {*}$core -max 560 [get_ports {line*_valid line*_first line*_data*}]
set_input_delay {*}$core -min 0 [get_ports {line*_valid line*_first line*_data*}]
set_output_delay {*}$core -max 560 [get_ports line*_ready]
set_output_delay {*}$core -min 0 [get_ports line*_ready]

# Plane side: the fabric SerDes sit at the die edge
set_output_delay {*}$core -max 625 [get_ports {plane*_valid plane*_first plane*_data*}]
set_output_delay {*}$core -min 0 [get_ports {plane*_valid plane*_first plane*_data*}]
set_input_delay {*}$core -max 625 [get_ports plane*_status*]
set_input_delay {*}$core -min 0 [get_ports plane*_status*]

# AXI4-Lite, on axi_clk
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
  s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
  s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi -max 1000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Scan. Chain 48 holds the top's axi_clk flops and is timed on axi_clk, the others on
# clk. Each mode's constraints set the scan ports' outside share (scan_outside).
set_input_delay {*}$core -max 750 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 48} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max $scan_outside [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $scan_outside [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$axi -max $scan_outside [get_ports {scan_in[48]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[48]}]
set_output_delay {*}$axi -max $scan_outside [get_ports {scan_out[48]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[48]}]

# The core and AXI resets are asynchronous pins, each sampled by the first flop of
# its synchronizer: they are held to one period of their clock, and have no hold.
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 2500 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
