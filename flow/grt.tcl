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

# CLOCK SLEW ON GLOBAL ROUTES
# The tree stage sizes its drivers on placement estimates, which miss the detours that long clock nets take around the
# crowded middle of the die. One gated branch's root net, 154 um across and routed over 297 um, reached 87 ps at two
# far leaf buffers at the slow corner, where its estimate had been under 55 ps and no larger driver exists. The loads
# of a tree net that read over CTS_ROUTE_SLEW_TARGET on the global routes move to new buffers, which add their delay
# to those leaves only, and the timing repair below sees the change. Global routes read high: that net read 101 ps
# there, and the nets routed at 65 ps read up to 97, so the target sits above the constraints' limit.
proc clock_slew_over {target} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match clkfar* [$inst getName]]} { continue }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
    set over {}
    set count 0
    foreach load [get_pins -of_objects [get_nets [[$output getNet] getName]] -filter "direction == input"] {
      incr count
      if {[get_property $load slew_max] > $target} { lappend over $load }
    }
    if {[llength $over] > 0} { lappend found [list $inst $over $count] }
  }
  return $found
}

set far_master [[ord::get_db] findMaster $::env(CTS_FAR_BUFFER)]
if {$far_master eq "NULL"} {
  stop "no cell $::env(CTS_FAR_BUFFER) for the far clock buffers"
}
# Loads over the target that lie within CTS_FAR_CLUSTER um of each other form one group, and each group gets its own
# buffer halfway between the driver and the group's centroid, so that both new wires are about half the old one. On a
# trial of 70ead9e one buffer at the centroid of all such loads, scattered over 100 um, left a 330 um input net.
proc far_groups {iterms reach} {
  set groups {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set joined {}
    set kept {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign [[$member getInst] getLocation] mx my
        if {abs($mx - $x) + abs($my - $y) <= $reach} { set near 1; break }
      }
      if {$near} { lappend joined {*}$group } else { lappend kept $group }
    }
    lappend joined $iterm
    set groups [concat $kept [list $joined]]
  }
  return $groups
}

global_route -start_incremental
set far_index 0
foreach entry [clock_slew_over $::env(CTS_ROUTE_SLEW_TARGET)] {
  lassign $entry driver over count
  set iterms [lmap load $over { lindex [sta::sta_to_db_pin $load] 0 }]
  if {[llength $over] == $count} {
    puts "clock slew: every load of [$driver getName] is over $::env(CTS_ROUTE_SLEW_TARGET) ps, left as it is: [lmap load $over { get_full_name $load }]"
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach group [far_groups $iterms [dbu $::env(CTS_FAR_CLUSTER)]] {
    set x_sum 0
    set y_sum 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    set x [expr {($driver_x + $x_sum / [llength $group]) / 2}]
    set y [expr {($driver_y + $y_sum / [llength $group]) / 2}]
    set buffer [odb::dbInst_create $block $far_master clkfar_$far_index]
    set net [odb::dbNet_create $block clkfar_net_$far_index]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$driver findITerm Y] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    puts [format "clock slew: %d of %d loads of %s moved to %s at (%.1f, %.1f): %s" [llength $group] $count [$driver getName] \
      [$buffer getName] [um $x] [um $y] [lmap iterm $group { concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
    incr far_index
  }
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set left [clock_slew_over $::env(CTS_ROUTE_SLEW_TARGET)]
puts "clock slew: $far_index far buffers added, [llength $left] tree nets still over $::env(CTS_ROUTE_SLEW_TARGET) ps on the global routes"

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
