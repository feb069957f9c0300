# Picture of a placed or routed level, read from its DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
foreach block [split [expr {[info exists ::env(FLOW_BLOCK_LEFS)] ? $::env(FLOW_BLOCK_LEFS) : ""}]] {
  read_lef $block
}
read_def $::env(FLOW_DEF)

# The supply straps and pins would hide the cells, so they are left out
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach pin [$net getBTerms] {
      odb::dbBTerm_destroy $pin
    }
  }
}

# With FLOW_IMAGE_SIZE the picture covers the die exactly, that many pixels along its longer
# side, so that markers can be drawn over it to scale. Instance names are left out, because
# inside a partition they are the SRAMs' and all end alike.
if {[info exists ::env(FLOW_IMAGE_SIZE)]} {
  set die [[ord::get_db_block] getDieArea]
  set area [lmap edge {xMin yMin xMax yMax} {ord::dbu_to_microns [$die $edge]}]
  set width [expr {round($::env(FLOW_IMAGE_SIZE) * [$die dx] / double(max([$die dx], [$die dy])))}]
  save_image -area $area -width $width -display_option {Misc/Instances/Names false} $::env(FLOW_IMAGE)
} else {
  set width [expr {[info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 1600}]
  save_image -width $width $::env(FLOW_IMAGE)
}
