# vervain_itm, scan shift mode (times in ps, loads in fF)

# clk and axi_clk, both at the shift rate and timed together
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# The chip delivers clk and axi_clk to the pins within 20 ps of each other, which
# adds to the uncertainty of every path between the two clocks.
set_clock_uncertainty -setup 55 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 55 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]

# Shift: scan_en selects every scan input and opens every clock gate, and
# test_mode holds the SRAM chip enables low.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Variation
source constraints/derates.sdc

# Scan ports share the shift period with the tester like any partition port
set scan_outside 750

# Line side, plane side, AXI, scan and resets
source constraints/electrical.sdc
source constraints/top_ports.sdc
