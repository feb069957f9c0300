# Scan chains by location, sourced by the placement after its first global placement.
# Needs the level's database loaded and the variables level and out from flow/common.tcl.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Chains: one a scan_in bit, all on clk in a partition; at the top the last two
# are its own, on clk and on axi_clk, and the others belong to the partitions
set scan_bits 0
while {[$block findBTerm "scan_in\[$scan_bits\]"] ne "NULL"} {
  incr scan_bits
}
if {$scan_bits == 0} {
  error "scan stitch: $level has no scan_in port"
}
if {$level eq "vervain_itm"} {
  set chain_ports [dict create clk [expr {$scan_bits - 2}] axi_clk [expr {$scan_bits - 1}]]
} else {
  set chain_ports [dict create clk [lsearch -all [lrepeat $scan_bits x] x]]
}

# Clock port behind a net, through clock gates and buffers
proc scan_clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINVDC|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffer at a scan port, placed just inside the core next to the pin
proc scan_port_buffer {name input output bterm} {
  global block buffer_master
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  set inst [odb::dbInst_create $block $buffer_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Scan flops by clock domain, with their places
set domains [dict create]
set sources [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $sources $key]} {
    dict set sources $key [scan_clock_source $clock_net]
  }
  set domain [dict get $sources $key]
  if {![dict exists $chain_ports $domain]} {
    error "scan stitch: [$inst getName] is clocked from '$domain', which has no chain on $level"
  }
  dict lappend domains $domain [list [$inst getName] {*}[scan_center $inst]]
}

# First stage of a synchronizer: the flop that samples a raw reset pin
proc scan_first_stage {name} {
  global block
  if {[string match *reset_sync*meta* $name]} {
    return 1
  }
  set d_net [[[$block findInst $name] findITerm D] getNet]
  if {$d_net eq "NULL"} {
    return 0
  }
  foreach bterm [$d_net getBTerms] {
    if {[$bterm getName] in {rst_n axi_rst_n}} {
      return 1
    }
  }
  return 0
}

# Chains: the flops of a domain are cut into strips that run away from the edge
# with the scan pins, in equal numbers, one strip a chain. A chain walks out along
# one half of its strip and back along the other, so that both of its ends lie
# near the pins, and it zigzags across bands on the way.
set die [$block getDieArea]
set chains {}
dict for {domain flops} $domains {
  set ports [dict get $chain_ports $domain]
  set count [llength $ports]

  # Edge of the pins: along is the distance from it, across runs beside it
  set pin [[$block findBTerm "scan_in\[[lindex $ports 0]\]"] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gaps [list \
    [expr {$pin_x - [$die xMin]}] [expr {[$die xMax] - $pin_x}] \
    [expr {$pin_y - [$die yMin]}] [expr {[$die yMax] - $pin_y}]]
  set edge [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
  set placed {}
  foreach flop $flops {
    lassign $flop name x y
    switch $edge {
      0 {lappend placed [list $name [expr {$x - [$die xMin]}] $y]}
      1 {lappend placed [list $name [expr {[$die xMax] - $x}] $y]}
      2 {lappend placed [list $name [expr {$y - [$die yMin]}] $x]}
      3 {lappend placed [list $name [expr {[$die yMax] - $y}] $x]}
    }
  }

  # Strips in the order of their chains' pins along the edge
  set pin_order {}
  foreach port $ports {
    set box [[$block findBTerm "scan_in\[$port\]"] getBBox]
    set across [expr {$edge < 2 ? [$box yMin] : [$box xMin]}]
    lappend pin_order [list $port $across]
  }
  set ports [lmap entry [lsort -integer -index 1 $pin_order] {lindex $entry 0}]
  set placed [lsort -integer -index 2 $placed]
  set total [llength $placed]

  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set lanes [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]]

    set order {}
    foreach lane $lanes direction {1 -1} {
      set alongs [lmap flop $lane {lindex $flop 1}]
      set acrosses [lmap flop $lane {lindex $flop 2}]
      set length [expr {max([tcl::mathfunc::max {*}$alongs], $dbu)}]
      set width [expr {max([tcl::mathfunc::max {*}$acrosses] - [tcl::mathfunc::min {*}$acrosses], $dbu)}]

      # Bands as wide as the mean spacing of the flops keep the walk short both
      # along and across the lane.
      set band [expr {max(int(sqrt(2.0 * $length * $width / [llength $lane])), 270)}]
      set keyed {}
      foreach flop $lane {
        lassign $flop name along across
        set step [expr {$direction * ($along / $band)}]
        lappend keyed [list $name $step [expr {$step % 2 ? -$across : $across}]]
      }
      set keyed [lsort -integer -index 2 $keyed]
      set keyed [lsort -integer -index 1 $keyed]
      lappend order {*}[lmap flop $keyed {lindex $flop 0}]
    }

    # A synchronizer's first stage samples a raw pin, so it goes to the start of
    # a chain and never to its end, where scan_out would capture it.
    set first [lmap name $order {expr {[scan_first_stage $name] ? $name : [continue]}}]
    set rest [lmap name $order {expr {[scan_first_stage $name] ? [continue] : $name}}]
    lappend chains [list [lindex $ports $chain] $domain [concat $first $rest]]
  }
}

# Stitch: scan_in, through each flop's SI and out of its QN, to scan_out
set report [open $out/scan_chains.tsv w]
puts $report "# generated by flow/scan_stitch.tcl\n# port\tclock\tflops\tlength_um\tfirst\tlast"
foreach entry [lsort -integer -index 0 $chains] {
  lassign $entry port domain names

  set in_port [$block findBTerm "scan_in\[$port\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
    $in_port connect $in_net
  }
  set net [odb::dbNet_create $block "scan_in${port}_chain"]
  scan_port_buffer "scan_in${port}_buffer" $in_net $net $in_port

  set length 0
  set previous [scan_center [$block findInst "scan_in${port}_buffer"]]
  foreach name $names {
    set flop [$block findInst $name]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    set here [scan_center $flop]
    set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }

  # scan_out is tied low in the RTL: its tie and buffers go, a buffer of ours takes their place
  set out_port [$block findBTerm "scan_out\[$port\]"]
  set tied [$out_port getNet]
  $out_port disconnect
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set driver [lindex [$tied getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set input [expr {[string match TIE* [[$inst getMaster] getName]] ? "NULL" : [[$inst findITerm A] getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tied
    set tied $input
  }
  set out_name "scan_out\[$port\]"
  if {[$block findNet $out_name] ne "NULL"} {
    set out_name "scan_out${port}_port"
  }
  set out_net [odb::dbNet_create $block $out_name]
  $out_port connect $out_net
  set buffer [scan_port_buffer "scan_out${port}_buffer" $net $out_net $out_port]
  set here [scan_center $buffer]
  set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]

  set microns [format %.0f [expr {double($length) / $dbu}]]
  puts "SCAN: chain $port on $domain: [llength $names] flops, ${microns} um, from [lindex $names 0] to [lindex $names end]"
  puts $report "$port\t$domain\t[llength $names]\t$microns\t[lindex $names 0]\t[lindex $names end]"
}
close $report

# Every scan flop now takes its scan input from another cell
set open 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    puts "SCAN: [$inst getName] is on no chain"
    incr open
  }
}
if {$open > 0} {
  error "scan stitch: $open scan flops on no chain"
}
