source [file dirname [info script]]/load.tcl
load_stage cts propagated

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)

# GLOBAL ROUTE
global_route -congestion_report_file $results/congestion.rpt
estimate_parasitics -global_routing
puts [format "global route: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# TIMING REPAIR ON GLOBAL ROUTES
# Setup at the slow corner, then hold at both. The routes of the cells that the repair adds or moves are made again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement -verbose

# FILL
# Filler and decap cells go in before detailed routing, so that the router sees every row closed.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $results/timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/timing.rpt
report_tns -digits 1 >> $results/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/timing.rpt
report_design_area >> $results/timing.rpt
puts [format "repaired: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

check_stage
save_stage grt
