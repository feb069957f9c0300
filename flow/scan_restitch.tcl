# Scan chains in clock-tree order, sourced by the clock-tree stage once the tree is built.
# Needs the level's database loaded and the variables block and out.
#
# The chains were stitched by location before the tree existed, so neighbours often sat
# on different branches. The 5% derate on the clock path that two such flops do not
# share puts 30 to 40 ps between them at FF, and each such link took two hold buffers.
# The flops of each clock domain are walked again, by location but at a cost for every
# level of the tree that two neighbours do not share, and the walk is cut into the same
# chains, each with its own number of flops and its own ports.

# Scan inputs behind a net, through buffers and inverter pairs
proc restitch_scan_loads {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend todo $output
        }
      }
    }
  }
  return $found
}

# Clock nets from the root down to a flop's leaf
proc restitch_clock_path {net} {
  set path [list [$net getName]]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} {
      break
    }
    set path [linsert $path 0 [$net getName]]
  }
  return $path
}

# Flops that sample a raw pin stay at the head of their chain
proc restitch_first_stage {inst} {
  if {[string match *reset_sync*meta* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {rst_n axi_rst_n}} {
      return 1
    }
  }
  return 0
}

# Input of the cell that drives a chain's scan_out port, which serves that port alone. The
# cells between it and the chain's last flop can also feed logic, so the new last flop
# takes their place at this pin, and those that then drive nothing go. The way back to
# the flop must pass an even number of inverters.
proc restitch_tail {block port} {
  set net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set tail ""
  set inverters 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {$inverters % 2 ? "" : $tail}]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return ""
    }
    if {[string match INV* $master]} {
      incr inverters
    }
    if {$tail eq ""} {
      set tail [$driver findITerm A]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Chains as stitched, by clock domain. A scan_in bit that reaches no flop here
# belongs to a partition below.
set dbu [$block getDbUnitsPerMicron]
set chains [dict create]
set domains [dict create]
for {set port 0} {[$block findBTerm "scan_in\[$port\]"] ne "NULL"} {incr port} {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set chain {}
  while {$net ne "NULL"} {
    set loads [restitch_scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      error "scan restitch: [$net getName] feeds [llength $loads] scan inputs on chain $port"
    }
    set flop [lindex $loads 0]
    if {[llength $chain] > 100000} {
      error "scan restitch: chain $port does not end"
    }
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $chain] == 0} {
    continue
  }
  set tail [restitch_tail $block $port]
  if {$tail eq ""} {
    error "scan restitch: chain $port does not reach scan_out through buffers"
  }
  set head [[[lindex $chain 0] findITerm SI] getNet]
  set domain [lindex [restitch_clock_path [[[lindex $chain 0] findITerm CLK] getNet]] 0]
  dict set chains $port [dict create chain $chain head $head tail $tail domain $domain]
  dict lappend domains $domain $port
}

# Leaf changes along a list of flops
proc restitch_leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# New order from flow/scan_order.py. On the 1.0 slice's tree a cost of 10 um a level gave
# chains of 46 mm (20 mm by location alone) and left 469 scan inputs under the repair's
# 12 ps, against 4,466 in the order by location.
set flops_file $out/scan_flops.tsv
set table [open $flops_file w]
puts $table "# name\tport\tindex\tx_um\ty_um\tfirst_stage\tclock_nets"
set index 0
dict for {port entry} $chains {
  foreach flop [dict get $entry chain] {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set path [restitch_clock_path [[$flop findITerm CLK] getNet]]
    puts $table [join [list [$flop getName] $port $index $x $y [restitch_first_stage $flop] [join $path " "]] \t]
    incr index
  }
}
close $table
exec python3 flow/scan_order.py --flops $flops_file --order $out/scan_order.tsv --penalty 10
set new_chains [dict create]
set table [open $out/scan_order.tsv r]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line \t] port name
  dict lappend new_chains $port [$block findInst $name]
}
close $table

# Stitch again
set report [open $out/scan_chains.tsv w]
puts $report "# generated by flow/scan_restitch.tcl\n# port\tclock\tflops\tlength_um\tfirst\tlast\tleaf_changes_before\tleaf_changes_after"
dict for {port entry} $chains {
  foreach flop [dict get $entry chain] {
    [$flop findITerm SI] disconnect
  }
}
dict for {port entry} $chains {
  set old [dict get $entry chain]
  set new [dict get $new_chains $port]
  if {[llength $new] != [llength $old]} {
    error "scan restitch: chain $port had [llength $old] flops and gets [llength $new]"
  }
  set net [dict get $entry head]
  set length 0
  set previous_xy {}
  foreach flop $new {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    set box [$flop getBBox]
    set xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[llength $previous_xy]} {
      set length [expr {$length + abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
    }
    set previous_xy $xy
  }
  set tail [dict get $entry tail]
  $tail disconnect
  $tail connect $net

  set microns [format %.0f [expr {double($length) / $dbu}]]
  set before [restitch_leaf_changes $old]
  set after [restitch_leaf_changes $new]
  set domain [dict get $entry domain]
  puts "SCAN: chain $port on $domain: [llength $new] flops, $microns um, leaf changes $before before and $after after"
  puts $report [join [list $port $domain [llength $new] $microns [[lindex $new 0] getName] [[lindex $new end] getName] $before $after] \t]
}
close $report

# Every flop of a chain takes its scan input from another cell
set open 0
dict for {port entry} $new_chains {
  foreach flop $entry {
    if {[[$flop findITerm SI] getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  error "scan restitch: $open scan inputs left open"
}

# Buffers that fed only the old links
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getBTerms]] || [$output getSigType] eq "CLOCK")} {
      continue
    }
    set loaded 0
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          set loaded 1
        }
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
}
puts "SCAN: $removed buffers without a load removed after the new order"
