# Partition ports: 750 ps outside, 500 ps inside, from the mean clock arrival at the registers.
# Each partition sets its minimums by interface in its own ports file.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 750 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 750 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
