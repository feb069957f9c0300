# itm_slice port budgets that differ from partition_ports.sdc, in ps from the registers'
# mean clock arrival

# The line side and scan start at the top's ports, which have a minimum of 0 at the top's
# own mean, and reach a slice through one port buffer. A slice's registers may lie up to
# 30 ps after the top's, so these inputs can arrive before the slice's mean.
set_input_delay {*}$outside -min -35 [get_ports {in_valid in_first in_data*}]
set_input_delay {*}$outside -min -30 [get_ports scan_in*]

# Distributor: frame control and backlog in, cells out
set_input_delay {*}$outside -min -5 [get_ports backlog*]
set_input_delay {*}$outside -min 5 [get_ports frame_go]
set_input_delay {*}$outside -min 10 [get_ports frame_start]
set_output_delay {*}$outside -min -37 [get_ports cell_data*]
set_output_delay {*}$outside -min -47 [get_ports cell_first]
set_output_delay {*}$outside -min -22 [get_ports cell_valid]

# Register bus, from and to the top's stations
set_input_delay {*}$outside -min -10 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -min -25 [get_ports reg_ack]
set_output_delay {*}$outside -min -15 [get_ports reg_rdata*]
