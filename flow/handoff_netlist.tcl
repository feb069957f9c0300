# Netlist of a finished level with its physical cells (taps and fill) and supply
# ports, for hand-off; the flow's own netlist leaves both out
source flow/common.tcl
set build $::env(FLOW_BUILD)
set out $::env(FLOW_OUT)

read_db $build/$level/final.odb
write_verilog -include_pwr_gnd $out/${level}_physical.v
