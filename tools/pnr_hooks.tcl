# CONSTRAINTS
# From the clock tree on, timing and repairs aim at the sign-off reading rather than the tables alone.
proc hook_constraints {} {
  set_extraction_rules_file $::env(RCX_RULES)
  set_signoff_aim
  return 1
}

# ROUTED REPAIR
# Repair on extracted wires, with the routes made again and bad rounds taken back.
proc hook_routed {} {
  lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
  repair_routed_timing -setup_margin 0 -hold_margin 5 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
  return 1
}

# ROUTE CHECK
proc hook_route_check {} {
  set markers [finish_route]
  puts "router markers left: $markers"
  set faults [check_wiring]
  puts "wiring faults: $faults"
  return 1
}
