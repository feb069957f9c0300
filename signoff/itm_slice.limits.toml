kind = "block"
kit = "asap7"
# twice the planned 22,000 cells
cells = 44000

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
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x34 = 1.5
