# Distributor floorplan: crossbar on the west, the FIFO column, link registers on the east
set core [ord::get_core_area]
lassign $core core_x core_y core_right core_top

# FIFO column, plane 0 at the north, pins facing west to the crossbar. Each plane's
# link register sits in a strip east of its macro; the strip holds 14 um of rows
# beside the 1 um halo, because narrower rows beside a macro get no taps.
set link_strip 15.0
set fifo_width 33.25
set fifo_height 46.8

set fifos [instances_of fakeram7_64x256]
if {[llength $fifos] != 8} {
  error "distributor floorplan: expected 8 FIFO SRAMs, found [llength $fifos]"
}

# macros sit on the 0.048 um grid of their M4 pins, the column spread evenly over the core height
set grid 0.048
set x [expr {floor(($core_right - $link_strip - $fifo_width) / $grid) * $grid}]
set top [expr {floor(($core_top - $fifo_height) / $grid) * $grid}]
set bottom [expr {ceil($core_y / $grid) * $grid}]
set pitch [expr {($top - $bottom) / 7.0}]
for {set plane 0} {$plane < 8} {incr plane} {
  set y [expr {round(($top - $plane * $pitch) / $grid) * $grid}]
  place_macro -macro_name [lindex $fifos $plane] -location [list $x $y] -orientation R0 -exact
}

# Each plane's status receiver and link sender stay in the strip beside its FIFO,
# next to their pins. The decode onto the bitmap enables has only 465 ps inside, and
# the bitmap registers would otherwise drift towards the backlog logic at mid-height.
# Left free, the link registers settle in front of the pin face, where the read data
# and the link data then both cross the crowded crossbar region.
set block [ord::get_db_block]
set strip_x [expr {$x + $fifo_width + 1.0}]
for {set plane 0} {$plane < 8} {incr plane} {
  set box [[$block findInst [lindex $fifos $plane]] getBBox]
  set region [odb::dbRegion_create $block plane${plane}_strip]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $strip_x] [$box yMin] [ord::microns_to_dbu $core_right] [$box yMax]
  set group [odb::dbGroup_create $region plane${plane}_strip]
  foreach unit {u_status u_link} {
    set prefix "g_plane\[$plane\].$unit."
    set found 0
    foreach inst [$block getInsts] {
      if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
        $group addInst $inst
        incr found
      }
    }
    if {$found == 0} {
      error "distributor floorplan: no cells of $unit found for plane $plane"
    }
  }
}

# Logic that feeds only a strip's registers joins its group. Synthesis names only the
# registers, and the link multiplexer, left free, settled west of the FIFO between
# the read data pins and the stage register, so that the read data, the stage and
# the multiplexer output each crossed the macro.
proc group_only_loads {inst group} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      return 0
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getGroup] ne $group} {
        return 0
      }
    }
  }
  return 1
}
foreach group [$block getGroups] {
  set pending [$group getInsts]
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach source [$net getITerms] {
        set driver [$source getInst]
        set master [[$driver getMaster] getName]
        if {![$source isOutputSignal] || [$driver getGroup] ne "NULL" || [[$driver getMaster] isBlock] ||
            [regexp {^(DFF|SDF|ICG|TAP)} $master]} {
          continue
        }
        if {[group_only_loads $driver $group]} {
          $group addInst $driver
          lappend pending $driver
        }
      }
    }
  }
}

# The backlog OR of the plane bitmaps stays in the strips too: a gate whose inputs
# come only from bitmap registers joins the strip of the middle plane among them.
# Only the results of the two halves then cross the FIFO column to the backlog
# registers, in place of every plane's bitmap.
set bitmap_planes [dict create]
proc bitmap_sources {inst} {
  global bitmap_planes
  set name [$inst getName]
  if {[dict exists $bitmap_planes $name]} {
    return [dict get $bitmap_planes $name]
  }
  dict set bitmap_planes $name {}
  set planes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return {}
    }
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} {
        continue
      }
      set driver [$source getInst]
      set driver_name [string map {\\ {}} [$driver getName]]
      if {[regexp {^g_plane\[(\d)\]\.u_status\.bitmap} $driver_name -> plane]} {
        lappend planes $plane
      } elseif {[regexp {^(DFF|SDF|ICG)} [[$driver getMaster] getName]] || [[$driver getMaster] isBlock]} {
        return {}
      } else {
        set inner [bitmap_sources $driver]
        if {![llength $inner]} {
          return {}
        }
        lappend planes {*}$inner
      }
    }
  }
  set planes [lsort -integer -unique $planes]
  dict set bitmap_planes $name $planes
  return $planes
}
set merged 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|TAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set planes [bitmap_sources $inst]
  if {[llength $planes] > 1} {
    set plane [lindex $planes [expr {([llength $planes] - 1) / 2}]]
    [$block findGroup plane${plane}_strip] addInst $inst
    incr merged
  }
}
puts "distributor floorplan: $merged backlog OR gates kept in the strips"

# Pin faces: the 522 pins of a FIFO take every M4 track of its west edge in two
# 12 um bands, so each needs room for its own via column before the wires spread.
# No cell may stand within a few microns of the face. The blockage stops short of
# the tap that ends each row at the 1 um halo, on the site grid.
set face_keepout 3.0
set halo 1.0
set site 0.054
set tap_width [ord::dbu_to_microns [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]]
foreach name $fifos {
  set box [[$block findInst $name] getBBox]
  set row_end [expr {floor(([ord::dbu_to_microns [$box xMin]] - $halo) / $site) * $site}]
  create_blockage -region [list [expr {$row_end - $face_keepout}] [ord::dbu_to_microns [$box yMin]] \
    [expr {$row_end - $tap_width}] [ord::dbu_to_microns [$box yMax]]]
}

# West pins face their slices: the slice's east pins, renamed, at the same heights.
# The register bus, clock, reset and scan enter in the middle, facing the channel
# between slices 1 and 2.
set renames {cell_valid valid cell_first first cell_pad pad cell_data data}
for {set s 0} {$s < 4} {incr s} {
  set offset [expr {[set slice${s}_y] - $distributor_y}]
  set pins {}
  foreach pin [slice_east_pins] {
    lassign $pin name along
    set base [lindex [split $name {[}] 0]
    set port [string map [list $base slice${s}_[string map $renames $base]] $name]
    lappend pins [list $port [expr {$along + $offset}]]
  }
  place_pins_along $pins left
}
set control [concat clk rst_n scan_en test_mode [port_bits scan_in] [port_bits scan_out] \
  reg_req reg_write [port_bits reg_addr] [port_bits reg_wdata] reg_ack [port_bits reg_rdata]]
set channel_top [expr {$slice1_y - $distributor_y}]
set channel_bottom [expr {$slice2_y + $slice_height - $distributor_y}]
place_pins_along [spread $control $channel_top $channel_bottom] left

# East pins: each plane's link and then its status, beside its FIFO
for {set plane 0} {$plane < 8} {incr plane} {
  set box [[[ord::get_db_block] findInst [lindex $fifos $plane]] getBBox]
  set names [concat plane${plane}_valid plane${plane}_first [port_bits plane${plane}_data] \
    [port_bits plane${plane}_status]]
  place_pins_along [spread $names [ord::dbu_to_microns [$box yMax]] [ord::dbu_to_microns [$box yMin]]] right
}
