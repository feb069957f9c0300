# vervain_itm, functional mode (times in ps, loads in fF)

# clk and axi_clk. axi_clk is clk divided by two in the chip's clock generator,
# rising on every other rising edge of clk, so the two are timed together.
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name axi_clk -period 2500 [get_ports axi_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# The chip delivers clk and axi_clk to the pins within 20 ps of each other, which
# adds to the uncertainty of every path between the two clocks.
set_clock_uncertainty -setup 55 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 55 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]

# Scan is off in functional mode: scan_en holds every clock gate on its enable and
# test_mode leaves the SRAM chip enables to the logic.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Variation
source constraints/derates.sdc

# The scan ports carry nothing in functional mode, where scan_en keeps every scan
# input from its register. They get a short outside share here, so that a chain's
# wire from the die edge to a partition fits beside the partition's own 500 ps.
set scan_outside 100

# Line side, plane side, AXI, scan and resets
source constraints/electrical.sdc
source constraints/top_ports.sdc
