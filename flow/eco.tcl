source [file dirname [info script]]/load.tcl
load_stage final propagated
set_thread_count $::env(ECO_THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)

# START STATE
# Every cell's master, place and status, and every net's pins, so that the report can say what the ECO changed.
array set start_master {}
array set start_place {}
array set start_status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set start_master($name) [[$inst getMaster] getName]
  set start_place($name) [$inst getLocation]
  set start_status($name) [$inst getPlacementStatus]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

array set start_pins {}
foreach net [$block getNets] {
  set start_pins([$net getName]) [net_pins $net]
}

global_route -start_incremental

# EDITS
# One edit a line, each field in braces: cell NAME MASTER, net NAME, connect INST PIN NET, reconnect INST PIN NET and
# remove INST.
set touched {}
set added {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  set kind [lindex $line 0]
  switch $kind {
    cell {
      lassign $line kind name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { stop "no master $master_name for $name" }
      odb::dbInst_create $block $master $name
      lappend added $name
    }
    net {
      odb::dbNet_create $block [lindex $line 1]
    }
    connect - reconnect {
      lassign $line kind inst_name pin net_name
      set inst [$block findInst $inst_name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} { stop "edit '$line' names an instance or net that does not exist" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { stop "edit '$line' names a pin that does not exist" }
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
        $iterm disconnect
      }
      $iterm connect $net
      lappend touched $net_name
    }
    remove {
      set inst [$block findInst [lindex $line 1]]
      if {$inst eq "NULL"} { stop "edit '$line' names an instance that does not exist" }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
          lappend touched [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
    }
    default {
      stop "unknown edit '$line'"
    }
  }
}
close $edits
set touched [lsort -unique $touched]

# Nets that the removed cells left without any pin go too.
set nets_removed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
global_connect

# PLACEMENT
# A new cell starts at the mean place of the placed cells it connects to. Cells that connect only to other new cells
# take their place in a later pass.
set pending $added
for {set pass 0} {$pass < 20 && [llength $pending] > 0} {incr pass} {
  set next {}
  foreach name $pending {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} { continue }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ![$peer isPlaced]} { continue }
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      lappend next $name
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
  set pending $next
}
if {[llength $pending] > 0} { stop "[llength $pending] new cells have no placed neighbour" }

# Fillers give way around each new cell, and every start cell is locked, so that detailed placement moves only the
# new cells. The fillers go back into the gaps afterwards.
set room [dbu $::env(ECO_FILL_ROOM)]
array set fillers_near {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} { continue }
  lassign [$inst getLocation] x y
  lappend fillers_near([expr {$x / $room}],[expr {$y / $room}]) $inst
}
set fillers_removed 0
foreach name $added {
  lassign [[$block findInst $name] getLocation] x y
  set column [expr {$x / $room}]
  set row [expr {$y / $room}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {![info exists fillers_near($key)]} { continue }
      foreach inst $fillers_near($key) {
        odb::dbInst_destroy $inst
        incr fillers_removed
      }
      unset fillers_near($key)
    }
  }
}

set new_cells [lsort $added]
foreach inst [$block getInsts] {
  if {[lsearch -sorted $new_cells [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_status($name)]} {
    $inst setPlacementStatus $start_status($name)
  }
}
check_placement -verbose

set fillers_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]
filler_placement $::env(FILL_CELLS)
set fillers_added [expr {[llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]] - $fillers_before}]
check_placement -verbose
global_connect

# ROUTING
# Only the nets whose pins changed lose their wires. The global router routes them again in its incremental mode and
# the detailed router then works from those guides.
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "SIGNAL"} { continue }
  if {![info exists start_pins($name)] || $start_pins($name) ne [net_pins $net]} {
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental -congestion_report_file $results/congestion.rpt

lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $results/route_drc.rpt -verbose 1 \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT)
check_antennas -report_file $results/antenna.rpt
hook route_check

# CHANGE REPORT
set moved 0
set resized 0
set removed 0
array set now {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now($name) 1
  if {![info exists start_master($name)] || [string match FILLER* $start_master($name)]} { continue }
  if {$start_master($name) ne [[$inst getMaster] getName]} { incr resized }
  if {$start_place($name) ne [$inst getLocation]} { incr moved }
}
foreach name [array names start_master] {
  if {![info exists now($name)] && ![string match FILLER* $start_master($name)]} { incr removed }
}
set report [open $results/changes.txt w]
puts $report "cells_added [llength $added]"
puts $report "cells_removed $removed"
puts $report "cells_moved $moved"
puts $report "cells_resized $resized"
puts $report "fillers_removed $fillers_removed"
puts $report "fillers_added $fillers_added"
puts $report "nets_removed $nets_removed"
puts $report "nets_rerouted [llength $rerouted]"
close $report
puts "eco: [llength $added] cells added, $removed removed, $moved moved, $resized resized, [llength $rerouted] nets rerouted"

# EXTRACTION AND REPORTS
# As in the final stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$block_name.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/$block_name.spef
}

foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $results/timing_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $results/timing_$corner.rpt
  report_tns -digits 1 >> $results/timing_$corner.rpt
  puts "eco $corner:"
  report_worst_slack -max -corner $corner -digits 1
  report_worst_slack -min -corner $corner -digits 1
}
puts [format "eco: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/electrical.rpt

write_verilog $results/$block_name.v
write_sdc $results/$block_name.sdc
check_stage
save_stage eco
