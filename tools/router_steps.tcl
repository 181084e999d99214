# Router steps of the layout flow

# The layout scripts keep to OpenROAD's commands. These steps use commands and options of laypnr's own,
# and the scripts call them by these names.

# Keep the buffer of every switching port through all repairs
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Repair slews and setup on extracted wires, and route each round's changes. The ECO gives its own
# setup repair options, which keep cells where they are.
proc repair_on_routed_wires {rules {repair_args {-skip_pin_swap}}} {
  repair_routed_timing -rounds 3 -skip_hold -repair_args $repair_args -extract_args [list -ext_model_file $rules] \
    -route_args {-bottom_routing_layer met1 -top_routing_layer met4}
}

# Count the wiring faults of the routed nets
proc count_wiring_faults {} {
  return [check_wiring]
}
