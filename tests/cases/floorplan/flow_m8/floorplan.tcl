# Routing layers: M8 and M9 carry power only
if {$level eq "vervain_itm"} {
  set_routing_layers -signal M2-M8 -clock M2-M7
} else {
  set_routing_layers -signal M2-M6 -clock M2-M6
}
