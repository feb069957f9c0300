# Routing layers of a level
proc routing_layers {top} {
  set_routing_layers -signal M2-$top -clock M2-$top
}
