# ROUTED REPAIR IN PLACE
# The ECO's repair on extracted wires changes only the threshold of cells, which keeps their footprint: no cell moves, no
# buffer is added and no pin is swapped, so the frozen placement and the pins of the start nets stay.
proc hook_routed_in_place {} {
  lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
  repair_routed_timing -setup_margin 0 -hold_margin 5 -skip_design -skip_hold \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -repair_args [list -sequence vt_swap] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
  return 1
}
