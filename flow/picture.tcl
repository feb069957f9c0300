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
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach pin [$net getBTerms] {
      odb::dbBTerm_destroy $pin
    }
  }
}

# A block pin is under a tenth of a micron wide, far below one pixel. Each pin gets a second
# shape on its layer that reaches 1.5% of the die inward and is a pixel wide along the edge,
# so that the pin edges show as bands. Only the picture sees it: nothing is written back.
set die [$block getDieArea]
set depth [expr {max([$die dx], [$die dy]) * 3 / 200}]
set reach [expr {max([$die dx], [$die dy]) / 1600}]
set pin_layers {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {$x1 <= [$die xMin]} {
        lassign [list [expr {$x1 + $depth}] [expr {$y1 - $reach}] [expr {$y2 + $reach}]] x2 y1 y2
      } elseif {$x2 >= [$die xMax]} {
        lassign [list [expr {$x2 - $depth}] [expr {$y1 - $reach}] [expr {$y2 + $reach}]] x1 y1 y2
      } elseif {$y1 <= [$die yMin]} {
        lassign [list [expr {$y1 + $depth}] [expr {$x1 - $reach}] [expr {$x2 + $reach}]] y2 x1 x2
      } elseif {$y2 >= [$die yMax]} {
        lassign [list [expr {$y2 - $depth}] [expr {$x1 - $reach}] [expr {$x2 + $reach}]] y1 x1 x2
      } else {
        continue
      }
      odb::dbBox_create $pin [$box getTechLayer] $x1 $y1 $x2 $y2
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
}

# With FLOW_IMAGE_SIZE the picture covers the die exactly, that many pixels along its longer
# side, so that markers can be drawn over it to scale
set area [lmap edge {xMin yMin xMax yMax} {ord::dbu_to_microns [$die $edge]}]
if {[info exists ::env(FLOW_IMAGE_SIZE)]} {
  set width [expr {round($::env(FLOW_IMAGE_SIZE) * [$die dx] / double(max([$die dx], [$die dy])))}]
} else {
  set width [expr {[info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 1600}]
}
set scale [expr {$width / double([$die dx])}]

# Display controls and labels can only be set while the GUI runs, so the picture is drawn
# inside an offscreen GUI that closes when the script ends.
gui::show {
  # Layers
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer [lsort -unique $pin_layers] {
    gui::set_display_controls "Layers/$layer" color "#ffc000ff"
  }

  # Pins and rows
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Shape Types/Pin Names" visible true
  gui::set_display_controls "Rows/*" visible true
  gui::set_display_controls "Rows/*" color "#80808010"
  gui::set_display_controls "Misc/Detailed view" visible true

  # Cells, macros and blockages
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Macro labels
  # An SRAM is labelled with its size in words and bits, since inside a partition the
  # instance names all end alike. A partition is labelled with its instance name. A label
  # that would be too small to read is left out.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {![regexp {(\d+x\d+)$} [$master getName] -> text]} {
      set text [$inst getName]
    }
    set box [$inst getBBox]
    set size [expr {min(12, int([$box getDX] * $scale / (1.1 * [string length $text])))}]
    if {$size < 6} {
      continue
    }
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x $y] -color white -size $size $text
  }

  save_image -area $area -width $width $::env(FLOW_IMAGE)
} false
