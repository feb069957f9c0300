# Scan flops in place of the plain ones, so that placement times and sizes them.
# SE takes scan_en, and SI takes the flop's own QN until the chains are stitched.
source flow/common.tcl

read_db $out/floorplan.odb

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]

# scan_en may drive nothing yet, when the level has no clock gate
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "DFFHQNx1_ASAP7_75t_R"} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en
  [$flop findITerm SI] connect [dict get $nets QN]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
global_connect

set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    puts "SCAN: [$inst getName] ($master) has no scan twin"
    incr left
  }
}
puts "SCAN: $swapped flops swapped to SDFHx1, $left without a scan twin"
if {$left > 0} {
  error "scan swap: $left flops without a scan twin"
}

write_db $out/scan.odb
