# LAYOUT HOOKS OF THE TOP
# Commands of the router's own that the top's layout scripts call by these
# names. Another router needs its own versions of both.

# Routing layers of a set of nets, kept by the estimates, repairs and both
# routers; nets behind new buffers take them over.
proc bus_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Repair settings of the top, kept in its database for the later stages.
# The router buffers the inputs of hardened blocks and wires near them
# against crosstalk, which no limit of the specification asks for; at a top
# with long buses that took thousands of buffers, so it is turned off. The
# top's cells fill under 5% of its rows, so repair may spend area freely on
# slack, and does not shrink the bus repeaters for area.
proc top_repair_settings {} {
  set_signoff_parts -noise_cures 0
  set_opt_config -area_per_period 20
}

# Repair settings of the timing ECO on the routed layout
proc eco_repair_settings {} {
  top_repair_settings
  set_opt_config -effort high
}
