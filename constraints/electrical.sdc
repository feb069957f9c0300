# Drivers and loads at the ports. Kept apart from the budgets because the timing
# views of a partition must be written without set_driving_cell.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Slew at the outputs, which drive the wires of the level above
set_max_transition 120 [all_outputs]
