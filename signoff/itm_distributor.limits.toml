kind = "block"
kit = "asap7"
# twice the planned 19,000 cells
cells = 38000

[limits]
# 1.0% here and 2.0% at the top, which share the 3% limit
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[power]
# full-load power of each SRAM, for the drop analysis
macro_mw.fakeram7_64x256 = 3.0
