# Spare cells for later metal-only fixes, in groups on a regular grid over the level's
# free rows. Needs the level's database loaded and the variable level.

set block [ord::get_db_block]
set db [ord::get_db]

# Groups of each level, about 1% of its cells after routing in release 1.1
set spare_groups [dict get {itm_slice 24 itm_distributor 20 vervain_itm 6} $level]

# One group, in placement order. The kit has no 2-to-1 mux, so AO22 with one of the
# group's inverters on the select stands in for it.
set spare_kinds {
  flop  SDFHx1_ASAP7_75t_R   {D low SI low SE low CLK low}
  flop  SDFHx1_ASAP7_75t_R   {D low SI low SE low CLK low}
  nand  NAND2xp5_ASAP7_75t_R {A high B high}
  nand  NAND2xp5_ASAP7_75t_R {A high B high}
  nor   NOR2xp33_ASAP7_75t_R {A low B low}
  nor   NOR2xp33_ASAP7_75t_R {A low B low}
  inv   INVx1_ASAP7_75t_R    {A high}
  inv   INVx1_ASAP7_75t_R    {A high}
  mux   AO22x1_ASAP7_75t_R   {A1 high A2 high B1 high B2 high}
  xor   XOR2xp5_ASAP7_75t_R  {A low B low}
  aoi   AOI21xp5_ASAP7_75t_R {A1 low A2 low B low}
  oai   OAI21xp5_ASAP7_75t_R {A1 high A2 high B high}
  buf   BUFx2_ASAP7_75t_R    {A low}
  buf   BUFx2_ASAP7_75t_R    {A low}
  tiehi TIEHIx1_ASAP7_75t_R  {}
  tielo TIELOx1_ASAP7_75t_R  {}
}

# The cells of a group stand apart by the placement padding of both neighbours, which
# flow/padding.tcl sets for the level
# A group takes two neighbouring rows, its first eight cells in one and the rest in the
# other. In one row of 16 it needed a free stretch of about 9.5 um, which the routed
# distributor had in only 10 places.
set site [[lindex [$block getRows] 0] getSpacing]
set gap [expr {[info exists padding] ? 2 * $padding * $site : 0}]
set half_size 8
set half_widths {0 0}
set index 0
foreach {kind name pins} $spare_kinds {
  set half [expr {$index < $half_size ? 0 : 1}]
  lset half_widths $half [expr {[lindex $half_widths $half] + [[$db findMaster $name] getWidth] + $gap}]
  incr index
}
set group_width [expr {max([lindex $half_widths 0], [lindex $half_widths 1]) - $gap}]

# Places that take no group: macros and their halos, fixed cells (taps, port drivers) with
# the padding beside them, placement blockages, and routing blockages on the lower metals
# (the keep-out)
set blocked {}
set taps {}

# The wires into a block's pins are the most crowded of the level (the distributor's FIFO
# read and write bands, the slice's SRAM channels), so no group stands within 8 um of a
# pin face, nor in the rows between two blocks beside it.
set pin_clearance [expr {8 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
    lappend blocked [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    set faces {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [$iterm getBBox]
      set gaps [list west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
        south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
      dict set faces [lindex [lsort -stride 2 -index 1 -integer $gaps] 0] 1
    }
    set x0 [expr {[$box xMin] - $pin_clearance}]
    set y0 [expr {[$box yMin] - $pin_clearance}]
    set x1 [expr {[$box xMax] + $pin_clearance}]
    set y1 [expr {[$box yMax] + $pin_clearance}]
    dict for {face unused} $faces {
      switch $face {
        west {lappend blocked [list $x0 $y0 [$box xMin] $y1]}
        east {lappend blocked [list [$box xMax] $y0 $x1 $y1]}
        south {lappend blocked [list $x0 $y0 $x1 [$box yMin]]}
        north {lappend blocked [list $x0 [$box yMax] $x1 $y1]}
      }
    }
  } elseif {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $gap}] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]]
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getRoutingLevel] <= 2} {
    set box [$obstruction getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Placed cells of each row, widened by the padding that they and a spare keep
set placed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend placed [$box yMin] [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]]
}

# Spans of a row minus the rectangles given
proc spare_cut {spans rects} {
  foreach rect $rects {
    lassign $rect bx0 bx1
    set cut {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$bx1 <= $sx0 || $bx0 >= $sx1} {
        lappend cut $span
        continue
      }
      if {$bx0 > $sx0} {
        lappend cut [list $sx0 $bx0]
      }
      if {$bx1 < $sx1} {
        lappend cut [list $bx1 $sx1]
      }
    }
    set spans $cut
  }
  return $spans
}

# Free stretches of each row, site-aligned, that hold a whole group within reach of a
# tap. The floorplan's free rows are kept apart for the strip rule below.
set tap_reach [expr {20 * [$block getDbUnitsPerMicron]}]
set stretches {}
set row_stretches {}
set free_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set step [$row getSpacing]
  set origin [lindex [$row getOrigin] 0]
  set rects {}
  foreach rect $blocked {
    lassign $rect bx0 by0 bx1 by1
    if {$by1 > $y0 && $by0 < $y1} {
      lappend rects [list $bx0 $bx1]
    }
  }
  set spans [spare_cut [list [list [$box xMin] [$box xMax]]] $rects]
  foreach span $spans {
    dict lappend free_rows $y0 $span
  }
  set row_taps [expr {[dict exists $taps $y0] ? [dict get $taps $y0] : {}}]
  foreach span [spare_cut $spans [expr {[dict exists $placed $y0] ? [dict get $placed $y0] : {}}]] {
    lassign $span sx0 sx1
    set sx0 [expr {$origin + int(ceil(double($sx0 - $origin) / $step)) * $step}]
    set sx1 [expr {$origin + int(floor(double($sx1 - $origin) / $step)) * $step}]
    if {$sx1 - $sx0 < $group_width} {
      continue
    }
    lappend stretches [list $sx0 $sx1 $y0 $y1 [$row getOrient] $step $origin $row_taps]
    dict lappend row_stretches $y0 [list $sx0 $sx1 [$row getOrient] $row_taps]
  }
}

# Whether a span of a row is clear of the groups placed so far, padding included
proc spare_clear {y x0 x1} {
  global taken gap
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x0 < [lindex $span 1] + $gap && [lindex $span 0] - $gap < $x1} {
        return 0
      }
    }
  }
  return 1
}

# The row next to a group's first, above or below, that also holds it at the same place
proc spare_partner {left y} {
  global row_stretches row_height group_width tap_reach
  foreach other [list [expr {$y + $row_height}] [expr {$y - $row_height}]] {
    if {![dict exists $row_stretches $other] || ![spare_clear $other $left [expr {$left + $group_width}]]} {
      continue
    }
    foreach stretch [dict get $row_stretches $other] {
      lassign $stretch sx0 sx1 orient row_taps
      if {$sx0 > $left || $left + $group_width > $sx1} {
        continue
      }
      foreach tap $row_taps {
        if {abs($tap - ($left + $group_width / 2)) <= $tap_reach} {
          return [list $other $orient]
        }
      }
    }
  }
  return {}
}

# A group also needs free rows 4 um above and below it. Narrower strips of rows, such as
# the 4.5 um between the slice's macro band and its core edge, hold the drivers of the
# wires that cross a macro, and their via stacks crowd M5 and M6: with 17 groups there
# the slice's router stalled at 40 to 170 markers.
set strip_margin [expr {4 * [$block getDbUnitsPerMicron]}]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
proc spare_rows_free {left y} {
  global free_rows strip_margin row_height group_width
  for {set row_y [expr {$y - $strip_margin / $row_height * $row_height}]} {$row_y <= $y + $strip_margin} {incr row_y $row_height} {
    set covered 0
    if {[dict exists $free_rows $row_y]} {
      foreach span [dict get $free_rows $row_y] {
        if {[lindex $span 0] <= $left && $left + $group_width <= [lindex $span 1]} {
          set covered 1
          break
        }
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# Best place for a group in one grid cell: the free stretch nearest the cell's centre,
# with a tap in its row within reach of the group's middle
proc spare_place {x0 y0 x1 y1} {
  global stretches group_width tap_reach row_stretches row_height
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  set best {}
  set best_distance 1e18
  foreach stretch $stretches {
    lassign $stretch sx0 sx1 sy0 sy1 orient step origin row_taps
    set middle_y [expr {($sy0 + $sy1) / 2}]
    if {$middle_y < $y0 || $middle_y >= $y1 || $sx1 <= $x0 || $sx0 >= $x1} {
      continue
    }
    set left [expr {min(max($centre_x - $group_width / 2, $sx0), $sx1 - $group_width)}]
    set left [expr {$origin + (($left - $origin) / $step) * $step}]
    set middle_x [expr {$left + $group_width / 2}]
    if {$middle_x < $x0 || $middle_x >= $x1} {
      continue
    }
    set reached 0
    foreach tap $row_taps {
      if {abs($tap - $middle_x) <= $tap_reach} {
        set reached 1
        break
      }
    }
    if {!$reached || ![spare_rows_free $left $sy0] || ![spare_clear $sy0 $left [expr {$left + $group_width}]]} {
      continue
    }
    set partner [spare_partner $left $sy0]
    if {![llength $partner]} {
      continue
    }
    set distance [expr {hypot($middle_x - $centre_x, $middle_y - $centre_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $left $sy0 $orient {*}$partner]
    }
  }
  return $best
}

# The grid: the widest pitch whose cells with room give the level's group count
set core [$block getCoreArea]
set pitch [expr {int(2 * sqrt(double([$core dx]) * [$core dy] / $spare_groups))}]
while {1} {
  set places {}
  set taken {}
  for {set y [$core yMin]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [$core xMin]} {$x < [$core xMax]} {incr x $pitch} {
      set place [spare_place $x $y [expr {min($x + $pitch, [$core xMax])}] [expr {min($y + $pitch, [$core yMax])}]]
      if {[llength $place]} {
        lappend places $place
        lassign $place left first_y orient partner_y
        foreach row_y [list $first_y $partner_y] {
          dict lappend taken $row_y [list $left [expr {$left + $group_width}]]
        }
      }
    }
  }
  if {[llength $places] >= $spare_groups || $pitch < 2 * $group_width} {
    break
  }
  set pitch [expr {int($pitch * 0.98)}]
}
if {[llength $places] < $spare_groups} {
  error "spares: room for [llength $places] groups of $spare_groups"
}

# Groups: cells side by side, fixed, inputs on the group's tie cells, outputs open
set group 0
foreach place $places {
  lassign $place left y orient partner_y partner_orient
  set x $left
  set high [odb::dbNet_create $block spare_${group}_high]
  set low [odb::dbNet_create $block spare_${group}_low]
  set members {}
  set count {}
  set index 0
  foreach {kind name pins} $spare_kinds {
    if {$index == $half_size} {
      set x $left
      set y $partner_y
      set orient $partner_orient
    }
    incr index
    set master [$db findMaster $name]
    dict incr count $kind
    set inst [odb::dbInst_create $block $master spare_${group}_${kind}[expr {[dict get $count $kind] - 1}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach {pin tie} $pins {
      [$inst findITerm $pin] connect [set $tie]
    }
    lappend members $inst
    if {$kind in {tiehi tielo}} {
      set $kind $inst
    }
    incr x [expr {[$master getWidth] + $gap}]
  }
  [$tiehi findITerm H] connect $high
  [$tielo findITerm L] connect $low

  # Repair would size the spares and the scan restitch removes buffers that drive nothing,
  # so they are dont-touch, set once they are wired because such a cell takes no new wire
  foreach inst $members {
    $inst setDoNotTouch 1
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  incr group
}
global_connect
puts "SPARES: $group groups of [expr {[llength $spare_kinds] / 3}] cells at a pitch of [expr {double($pitch) / [$block getDbUnitsPerMicron]}] um"
