# Hold buffers of a saved stage, by the kind of pin that each chain of them pads
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set stage $::env(FLOW_FROM)

read_db $out/$stage.odb
set block [ord::get_db_block]

# Hold repair names its buffers holdN
set hold {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*/)?hold[0-9]+$} [$inst getName]]} {
    dict set hold [$inst getName] $inst
  }
}

# Kinds of the loads at the end of a buffer's chain, past further hold buffers and the
# plain buffers (repeaters, port buffers) behind them
proc padded_kinds {inst} {
  global hold
  set kinds {}
  set todo [list $inst]
  while {[llength $todo]} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach output [$current getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        lappend kinds "output port"
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        set master [[$next getMaster] getName]
        if {[dict exists $hold [$next getName]] || [regexp {^(BUF|HB)} $master]} {
          lappend todo $next
          continue
        }
        set pin [[$load getMTerm] getName]
        if {[string match fakeram* $master]} {
          lappend kinds "SRAM pin"
        } elseif {[[$next getMaster] isBlock]} {
          lappend kinds "partition pin"
        } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "SI"} {
          lappend kinds "register scan input"
        } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "D"} {
          lappend kinds "register data pin"
        } else {
          lappend kinds "other logic"
        }
      }
    }
  }
  return [lsort -unique $kinds]
}

set counts {}
dict for {name inst} $hold {
  set kinds [padded_kinds $inst]
  if {[llength $kinds] == 1} {
    dict incr counts [lindex $kinds 0]
  } elseif {[llength $kinds] == 0} {
    dict incr counts "no load"
  } else {
    dict incr counts "several kinds"
  }
}

set report [open $out/${stage}_hold.rpt w]
puts $report [format "%-22s %8s" "pads" "buffers"]
foreach kind {"register data pin" "register scan input" "SRAM pin" "partition pin" "other logic" "output port" "several kinds" "no load"} {
  if {[dict exists $counts $kind]} {
    puts $report [format "%-22s %8d" $kind [dict get $counts $kind]]
  }
}
puts $report [format "%-22s %8d" "total" [dict size $hold]]
close $report
