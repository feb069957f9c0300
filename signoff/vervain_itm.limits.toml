kind = "block"
kit = "asap7"
# twice the planned 12,000 cells of the top's own
cells = 24000

[limits]
# 2.0% here and 1.0% in each partition, which share the 3% limit
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "line*"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "plane*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# line rate: one cell every two cycles per slice, at the ports
[[goal]]
figure = "bench_slice_cells_per_kcycle"
min = 500

# outline at 52% starting utilization in every partition, 1.3 : 1, from the
# synthesized netlists of the frozen RTL (546.432 x 420.288 um)
[[goal]]
figure = "die_area_um2"
max = 229700
