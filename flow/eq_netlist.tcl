# Netlist of a placed level for the equivalence check: no taps, no scan outputs
source flow/common.tcl

read_db $out/$::env(FLOW_FROM).odb

# Scan outputs are compared only once the chains are stitched and simulated
foreach port [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(FLOW_NETLIST)
