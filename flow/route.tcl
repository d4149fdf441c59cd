source [file dirname [info script]]/load.tcl
load_stage grt propagated
set_thread_count $::env(ROUTE_THREADS)

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)

# The guides of the global route are not kept in the database, so it runs again from the same placement.
global_route

# DETAILED ROUTE
route_detail $results/route_drc.rpt

# REPAIR ON EXTRACTED WIRES
hook routed

hook route_check

# MARKERS LEFT
# The middle of the die, where the tracker's lookup logic sits, leaves the global route with overflow, and the router
# has once ended there with 27 markers. Those spots are routed again in up to ROUTE_MARKER_ROUNDS rounds.
source [file dirname [info script]]/markers.tcl
set round 0
set markers [count_markers $results/markers_0.rpt $results/route_drc.rpt]
puts "route: $markers markers after the first route"
while {$markers > 0 && $round < $::env(ROUTE_MARKER_ROUNDS)} {
  incr round
  set rerouted [reroute_markers $results/markers_[expr {$round - 1}].rpt $round $::env(ROUTE_RIP_MARGIN) $results/route_drc_$round.rpt]
  set markers [count_markers $results/markers_$round.rpt $results/route_drc_$round.rpt]
  puts "route: round $round, [llength $rerouted] nets routed again, $markers markers left"
}

# ANTENNAS AND WIRING
check_antennas -report_file $results/antenna.rpt
hook route_check

check_stage
save_stage route
