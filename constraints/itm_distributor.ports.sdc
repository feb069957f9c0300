# itm_distributor port budgets that differ from partition_ports.sdc, in ps from the
# registers' mean clock arrival

# Slice side: cells in, frame control and backlog out
set_input_delay {*}$outside -min 15 [get_ports slice*_data*]
set_input_delay {*}$outside -min 25 [get_ports slice*_first]
set_output_delay {*}$outside -min -17 [get_ports slice*_backlog*]
set_output_delay {*}$outside -min -27 [get_ports slice*_frame_go]
set_output_delay {*}$outside -min -32 [get_ports slice*_frame_start]

# Plane status is the one written exception to the port rule: each word is decoded
# onto the bitmap register enables between the pin and the register, to save a
# cycle on the backlog path, so it leaves 785 ps outside and 465 ps inside.
set_input_delay {*}$outside -max 785 [get_ports plane*_status*]

# Plane side. The status words come from the top's ports, which have a minimum of 0 at
# the top's own mean, through one port buffer, and can arrive before the distributor's
# mean because the top's tree allows 30 ps between partitions.
set_input_delay {*}$outside -min -30 [get_ports plane*_status*]
set_output_delay {*}$outside -min 5 [get_ports {plane*_valid plane*_first plane*_data*}]

# Register bus and reset, from and to the top's stations
set_input_delay {*}$outside -min -10 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 5 [get_ports rst_n]
set_output_delay {*}$outside -min -25 [get_ports {reg_ack reg_rdata*}]

# Scan, whose wires run from the south edge of the die up the channel
set_input_delay {*}$outside -min 30 [get_ports scan_in*]
set_output_delay {*}$outside -min 75 [get_ports scan_out*]
