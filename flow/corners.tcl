# Slow and fast corners, with the SRAMs and the partitions that a level holds
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

set libs $platform/lib/NLDM
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  }
  foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
    read_liberty -corner $corner $libs/$macro.lib
  }
  foreach block [split [expr {[info exists ::env(FLOW_BLOCKS)] ? $::env(FLOW_BLOCKS) : ""}]] {
    read_liberty -corner $corner $out/../$block/${block}_$process.lib
  }
}

# Repair keeps to the cells that synthesis was given, and adds no state
set_dont_use {DFF* DHL* DLL* SDF* ICG*}

# Slew and load repair. At the top it uses no hold buffer (HB1xp67 to HB4xp67), which
# are delay cells: the repair took HB1xp67 for 620 of its repeaters there, the slowest
# buffer at SS, so the long top wires from slice 0 to the scan ports and from the east
# pins to planes 2 and 3's status inputs took more than their share of the period (make
# budget-match), and with HB1xp67 alone kept out it took HB2xp67 instead. Hold repair
# still uses them.
proc repair_slew_and_load {args} {
  set top [expr {$::env(FLOW_LEVEL) eq "vervain_itm"}]
  if {$top} {
    set_dont_use {HB*}
  }
  repair_design {*}$args
  if {$top} {
    unset_dont_use {HB*}
  }
}
