# laypnr's own commands, which the layout scripts reach only through these
# procs so that the scripts keep to OpenROAD's commands

proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

proc clear_net_layers {nets} {
  set_net_routing -reset $nets
}

# repairs keep the cells that buffer_ports put on the ports
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# area weighs little against the period, and ends that can meet are closed
# even where others miss
proc set_repair_price {area_per_period} {
  set_opt_config -area_per_period $area_per_period -close_reachable 1
}

proc repair_routed {platform hold_margin allow_setup_loss} {
  set options [list -hold_margin $hold_margin -extract_args [list -ext_model_file $platform/rcx_patterns.rules]]
  if {$allow_setup_loss} {
    lappend options -hold_args {-allow_setup_violations}
  }
  repair_routed_timing {*}$options
}

proc wiring_faults {} {
  return [check_wiring]
}

# exceptions that end on the given pins are taken back
proc clear_exceptions_to {pins} {
  unset_path_exceptions -to $pins
}
