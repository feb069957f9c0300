# Floorplan of one level: outline, macros, pins, blockages, taps and power grid
source flow/common.tcl
source flow/pins.tcl
source $::env(FLOW_SIZES)

# Technology, cells and SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
foreach block [split [expr {[info exists ::env(FLOW_BLOCK_LEFS)] ? $::env(FLOW_BLOCK_LEFS) : ""}]] {
  read_lef $block
}

read_verilog $out/synth.v
link_design $level
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl

# Outline
if {$level eq "vervain_itm"} {
  set width $die_width
  set height $die_height
  set margin_x 0
  set margin_y 0
} else {
  set part [string map {itm_ ""} $level]
  set width [set ${part}_width]
  set height [set ${part}_height]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

# Macros, pins and blockages of the level
source flow/$level.tcl

set unplaced {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a place: [lrange $unplaced 0 20]"
}

# Routing layers: M8 and M9 carry power only
if {$level eq "vervain_itm"} {
  set_routing_layers -signal M2-M7 -clock M2-M7
} else {
  set_routing_layers -signal M2-M6 -clock M2-M6
}

# Taps, within reach of every cell along both wells
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

# Power grid
if {$level eq "vervain_itm"} {
  source flow/power_top.tcl
} else {
  source flow/power_partition.tcl
}

# Checks: each macro placed and fixed inside the core and clear of every other, each
# SRAM with its pins on the M4 tracks; every supply net joined
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set m4_grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set m4_origin [lindex [$m4_grid getGridY] 0]
set m4_step [expr {[lindex [$m4_grid getGridY] 1] - $m4_origin}]
set faults 0
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
    puts "MACRO: $name is not placed and fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "MACRO: $name lies outside the core"
    incr faults
  }
  foreach iterm [$macro getITerms] {
    if {![string match fakeram* [[$macro getMaster] getName]] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_step != 0} {
      puts "MACRO: $name has pins off the M4 tracks"
      incr faults
      break
    }
  }
  foreach other $macros {
    if {$other eq $macro} {
      break
    }
    set with [$other getBBox]
    if {[$box xMin] < [$with xMax] && [$with xMin] < [$box xMax] && [$box yMin] < [$with yMax] && [$with yMin] < [$box yMax]} {
      puts "MACRO: $name overlaps [$other getName]"
      incr faults
    }
  }
}
if {$faults > 0} {
  error "floorplan: $faults macro faults"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $out/floorplan.odb
write_def $out/floorplan.def
