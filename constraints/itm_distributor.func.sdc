# itm_distributor, functional mode (times in ps, loads in fF)

# clk
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan is off in functional mode: scan_en holds every clock gate on its enable and
# test_mode leaves the SRAM chip enables to the logic.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Variation, with 10% on the SRAMs because they have a single timing view
source constraints/derates.sdc
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Slice side, plane side, register bus and scan
source constraints/electrical.sdc
source constraints/partition_ports.sdc
source constraints/itm_distributor.ports.sdc
