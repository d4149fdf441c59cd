# CONSTRAINTS
# Wire estimates from the clock tree on follow the kit's extraction rules. The router's aim at the sign-off reading is
# left off in this pass: with it, the tree stage began 535 ps short with 28,000 failing endpoints and 24,000 hold
# misses, and the sign-off run itself is to show how far the two readings lie apart.
proc hook_constraints {} {
  set_extraction_rules_file $::env(RCX_RULES)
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

# DETAILED ROUTE
# A route that has not closed within ROUTE_TIME_LIMIT seconds is saved with its violations, so that a run never hangs
# the flow.
proc hook_detailed_route {options} {
  detailed_route {*}$options -droute_time_limit $::env(ROUTE_TIME_LIMIT)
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

# MARKER COUNT
# The router's own check of the routed layout, written as a marker report.
proc hook_count_markers {report} {
  lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
  detailed_route -check_only -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $report -verbose 0
  return 1
}
