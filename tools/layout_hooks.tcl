# ROUTER HOOKS
# The layout scripts call these names, so that a change of layout tool
# touches only this file.

# Mends the markers left after detailed routing and returns how many remain
proc route_mend_markers {} {
  finish_route
}

# Opens, dead ends and rings in the wiring, by metal alone
proc route_wiring_faults {} {
  check_wiring
}

# Keeps the named nets on a range of layers, such as M5-M6
proc route_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
