source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/scan.tcl
load_stage grid

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
# The platform's clock wire estimate (51 ohm/um) is far above M5's, where the tree will run.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)

# FIRST PLACEMENT AND SCAN ORDER
# The chains from the netlist order are stitched again along the placed flops, and the timing-driven placement then
# starts afresh on the new chains.
global_placement -density $::env(PLACE_DENSITY) -skip_initial_place
stitch_chains location
read_constraints $::env(SDC_FILE)

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The channel and merge-room blockages only steer the global placer. They are dropped before legalization, because the
# taps and end caps in those rows lie under them and the legalizer would reject every one.
set partial {}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} { lappend partial $blockage }
}
foreach blockage $partial {
  odb::dbBlockage_destroy $blockage
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
buffer_ports

# PORT NETS
# Setup and hold repair may take a port's buffer away and hang loads on the port net itself, as they did with the scan
# enable pins on scan_en. Each data port net is held to its buffer from here on. The clock ports stay free for the tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} { continue }
  $net setDoNotTouch 1
  incr held
}
puts "port nets held to their buffers: $held, clock ports left free: [join $clock_ports { }]"

repair_design
# Setup repair runs here already, because the logic depth of the window check and the victim choice left the placed
# design hundreds of picoseconds short, and the clock tree stage then starts near its target.
# The repair aims 80 ps past the target and stops well short of it on the deep tracker and bank paths. A second repair
# after legalization, aimed 40 ps past, takes back most of what legalization cost.
repair_timing -setup -setup_margin 80
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 40
detailed_placement
check_placement -verbose
optimize_mirroring

# CONGESTION
global_route -allow_congestion -congestion_report_file $results/congestion.rpt

# SLOW-CORNER TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $results/timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $results/timing.rpt
report_tns -digits 1 >> $results/timing.rpt
report_wns -digits 1 >> $results/timing.rpt
report_worst_slack -max -digits 1 >> $results/timing.rpt
report_worst_slack -min -digits 1 >> $results/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/timing.rpt
report_design_area >> $results/timing.rpt

puts [format "placed: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# STATIC IR DROP
# The platform gives M8 and M9 no resistance, which stops the analysis, so they take the extraction rules' values. The
# macros draw the specification's power and every M9 stripe, a block pin, is taken as a feed.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TAG_MACRO)} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(TAG_MACRO_POWER)
  } elseif {$master eq $::env(MERGE_MACRO)} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(MERGE_MACRO_POWER)
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -error_file $results/ir_$net.errors
}

check_stage
save_stage place
