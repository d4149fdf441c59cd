source [file dirname [info script]]/load.tcl
load_stage final propagated
set_thread_count $::env(ECO_THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)

# START STATE
# Every cell's master, place and status, every net's pins and a print of its wiring, so that the report can say what
# the ECO changed.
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

proc net_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  return [list [$wire getLength] [$wire length]]
}

proc is_filler {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

proc is_supply {net} {
  return [expr {[lsearch {POWER GROUND} [$net getSigType]] >= 0}]
}

array set start_pins {}
array set start_wiring {}
foreach net [$block getNets] {
  set start_pins([$net getName]) [net_pins $net]
  set start_wiring([$net getName]) [net_wiring $net]
}

# FREE ROOM
# The fillers stand exactly on the free sites, so their area, binned by the micron, is the room that the new cells
# can take. All of them go for detailed placement, and those that no new cell overlaps come back as they were. They
# carry no signal wire, so no net changes.
array set free_area {}
set per_micron [$block getDbUnitsPerMicron]
set start_fillers {}
foreach inst [$block getInsts] {
  if {![is_filler $inst]} { continue }
  lappend start_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / (2 * $per_micron)}],[expr {([$box yMin] + [$box yMax]) / (2 * $per_micron)}]
  if {![info exists free_area($key)]} { set free_area($key) 0.0 }
  set free_area($key) [expr {$free_area($key) + [um [$box getDX]] * [um [$box getDY]]}]
}
remove_fillers

proc free_room {x_low y_low x_high y_high} {
  set total 0.0
  for {set column [expr {int(floor($x_low))}]} {$column < $x_high} {incr column} {
    for {set row [expr {int(floor($y_low))}]} {$row < $y_high} {incr row} {
      if {[info exists ::free_area($column,$row)]} {
        set total [expr {$total + $::free_area($column,$row)}]
      }
    }
  }
  return $total
}

global_route -start_incremental

# EDITS
# One edit a line, each field in braces: cell NAME MASTER, net NAME, connect INST PIN NET, reconnect INST PIN NET,
# remove INST and rename INST NAME. Renames wait until the change report is written.
set touched {}
set added {}
set renames {}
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
    rename {
      lassign $line kind inst_name new_name
      if {[$block findInst $inst_name] eq "NULL"} { stop "edit '$line' names an instance that does not exist" }
      lappend renames [list $inst_name $new_name]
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
# A new cell starts at the mean place of the placed pins it connects to. Cells that connect only to other new cells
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
        lassign [$other getAvgXY] found x y
        if {!$found} { continue }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      lappend next $name
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] - $width / 2)}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] - $height / 2)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set pending $next
}
if {[llength $pending] > 0} { stop "[llength $pending] new cells have no placed neighbour" }

# A new cell that drives the data pin of a start register is the last gate of its cone, and its late input often comes
# from frozen logic beside that register. It stays at the register: at the mean place of its pins, one such gate on
# the queue count lay 41 um away and its two long wires cost the ECO 44 ps of setup.
array set anchor {}
set new_cells [lsort $added]
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach other [[$iterm getNet] getITerms] {
      set peer [$other getInst]
      if {[lsearch -sorted $new_cells [$peer getName]] < 0 && [[$peer getMaster] isSequential] && [$other isInputSignal]
          && [[$other getMTerm] getName] eq "D"} {
        set anchor($name) $other
      }
    }
  }
}
puts "eco placement: [array size anchor] new cells drive a start register and stay beside it"

# Then each other new cell moves to the mean place of the other pins on its nets, new cells included, for a few
# passes, so that a chain of new cells spreads out along the way from its sources to its loads. Nets of more than 16
# pins are left out of the mean, because their pins lie all over the die.
for {set pass 0} {$pass < 10} {incr pass} {
  foreach name $added {
    set inst [$block findInst $name]
    if {[info exists anchor($name)]} {
      lassign [$anchor($name) getAvgXY] found x y
      if {$found} {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        continue
      }
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} { continue }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} { continue }
        lassign [$other getAvgXY] found x y
        if {!$found} { continue }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} { continue }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] - $width / 2)}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] - $height / 2)}]
  }
}

# TAP BUFFERS
# A copied cone often reads a net of the frozen logic far from that net's driver, and the long wire to its new loads
# slows the frozen paths through the driver. Where a new load lies more than ECO_TAP_DISTANCE microns from a start
# cell that drives the net, and the net's slack in the frozen layout is under ECO_TAP_SLACK, one new buffer beside
# the driver takes all the new loads, so the frozen net carries one small pin more.
array set frozen_slack {}
set slack_file [open $::env(ECO_FROZEN_SLACK)]
while {[gets $slack_file line] >= 0} {
  set frozen_slack([lindex $line 0]) [lindex $line 1]
}
close $slack_file
set new_cells [lsort $added]
set taps 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[is_supply $net] || [$net getSigType] eq "CLOCK" || ![info exists start_pins($name)]} { continue }
  if {$start_pins($name) eq [net_pins $net]} { continue }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      if {[info exists start_master($inst_name)]} { set driver $iterm }
    } elseif {[lsearch -sorted $new_cells $inst_name] >= 0} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} { continue }
  if {![info exists frozen_slack($name)] || $frozen_slack($name) >= $::env(ECO_TAP_SLACK)} { continue }
  lassign [$driver getAvgXY] found x y
  if {!$found} { continue }
  set far 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    if {$found && [um [expr {abs($load_x - $x) + abs($load_y - $y)}]] > $::env(ECO_TAP_DISTANCE)} { set far 1 }
  }
  if {!$far} { continue }
  set pins {}
  foreach iterm $loads {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set buffer [insert_buffer -buffer_cell $::env(ECO_TAP_BUFFER) -load_pins $pins -location [list [um $x] [um $y]] \
    -buffer_name eco_tap -net_name eco_tap]
  if {[catch {$buffer getName} buffer_name]} { set buffer_name [get_full_name $buffer] }
  lappend added $buffer_name
  incr taps
}
puts "eco taps: $taps frozen nets get a buffer beside their driver for their new loads"

array set start_x {}
array set start_y {}
array set copy_master {}
set new_area 0.0
foreach name $added {
  set inst [$block findInst $name]
  set copy_master($name) [[$inst getMaster] getName]
  lassign [$inst getLocation] start_x($name) start_y($name)
  set master [$inst getMaster]
  set new_area [expr {$new_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Room beside the merge macros, where most new cells start: the free area of the channel on each macro's pin side
# against the area of the new cells that start in it.
set channel [expr {$::env(MERGE_CHANNEL)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MERGE_MACRO)} { continue }
  set box [$inst getBBox]
  # The pins lie on the left edge, and on the right one in a copy mirrored about the y axis.
  if {[string match MY* [$inst getOrient]]} {
    set x_low [um [$box xMax]]
  } else {
    set x_low [expr {[um [$box xMin]] - $channel}]
  }
  set x_high [expr {$x_low + $channel}]
  set y_low [um [$box yMin]]
  set y_high [um [$box yMax]]
  set count 0
  set area 0.0
  foreach name $added {
    set x [um $start_x($name)]
    set y [um $start_y($name)]
    if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
      incr count
      set master [[$block findInst $name] getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  puts [format "eco room: %s channel x %.1f to %.1f: %.1f um2 free, %d new cells of %.1f um2 start there" \
    [$inst getName] $x_low $x_high [free_room $x_low $y_low $x_high $y_high] $count $area]
}
puts [format "eco room: new cells %.1f um2 in all" $new_area]

# Every start cell is locked, so that detailed placement moves only the new cells into the free sites.
proc place_new_cells {block added} {
  set new_cells [lsort $added]
  foreach inst [$block getInsts] {
    if {[lsearch -sorted $new_cells [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists ::start_status($name)]} {
      $inst setPlacementStatus $::start_status($name)
    }
  }
  check_placement -verbose
}

place_new_cells $block $added

# How far the new cells went from their start, in rows of the site.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set far 0
set furthest 0.0
set displacement 0.0
foreach name $added {
  lassign [[$block findInst $name] getLocation] x y
  set distance [expr {[um [expr {abs($x - $start_x($name)) + abs($y - $start_y($name))}]]}]
  set displacement [expr {$displacement + $distance}]
  if {$distance > $furthest} { set furthest $distance }
  if {abs($y - $start_y($name)) > 12 * $row_height} { incr far }
}
puts [format "eco placement: mean displacement %.2f um, furthest %.2f um, %d cells over 12 rows" \
  [expr {$displacement / max(1, [llength $added])}] $furthest $far]
foreach name $added {
  lassign [[$block findInst $name] getLocation] x y
  set distance [um [expr {abs($x - $start_x($name)) + abs($y - $start_y($name))}]]
  if {$distance > 3.0} {
    puts [format "eco placement: %s moved %.2f um from %.2f %.2f to %.2f %.2f" $name $distance [um $start_x($name)] \
      [um $start_y($name)] [um $x] [um $y]]
  }
}

# TIMING REPAIR
# The copied cones keep the sizes that synthesis chose without wires, so slew, load, setup and hold are repaired on
# placement estimates. Only new cells change: every start cell and every net whose pins did not change is held and
# locked in place, and the repair may resize and move new cells and add buffers.
proc hold_start {block hold} {
  foreach inst [$block getInsts] {
    if {[info exists ::start_master([$inst getName])]} { $inst setDoNotTouch $hold }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[info exists ::start_pins($name)] && $::start_pins($name) eq [net_pins $net]} { $net setDoNotTouch $hold }
  }
}

hold_start $block 1
foreach inst [$block getInsts] {
  if {[info exists start_master([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
estimate_parasitics -placement
puts [format "eco repair: setup %.1f ps, hold %.1f ps before repair (placement estimate)" [worst_slack -max] [worst_slack -min]]
repair_design
# Setup and hold in one call: a setup repair alone was taken back whole for the hold slack that it cost.
repair_timing
puts [format "eco repair: setup %.1f ps, hold %.1f ps after repair (placement estimate)" [worst_slack -max] [worst_slack -min]]
hold_start $block 0

set copied [llength $added]
set added {}
set new_resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_master($name)] || [is_filler $inst]} { continue }
  lappend added $name
  if {[info exists copy_master($name)] && $copy_master($name) ne [[$inst getMaster] getName]} { incr new_resized }
}
puts "eco repair: [expr {[llength $added] - $copied}] cells added, $new_resized new cells resized"

place_new_cells $block $added

# FILLERS BACK
# Each start filler that no new cell overlaps returns under its own name, and new fillers close the gaps left.
array set new_in_row {}
foreach name $added {
  set box [[$block findInst $name] getBBox]
  lappend new_in_row([$box yMin]) [list [$box xMin] [$box xMax]]
}
set fillers_removed 0
foreach filler $start_fillers {
  lassign $filler name master_name x y orient status
  set master [$db findMaster $master_name]
  set overlap 0
  if {[info exists new_in_row($y)]} {
    set x_high [expr {$x + [$master getWidth]}]
    foreach span $new_in_row($y) {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x_high} {
        set overlap 1
        break
      }
    }
  }
  if {$overlap} {
    incr fillers_removed
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
set fillers_before [llength $start_fillers]
puts "eco fill: [expr {$fillers_before - $fillers_removed}] of $fillers_before start fillers kept, $fillers_removed removed"

global_connect

# ROUTING
# Only the nets whose pins changed lose their wires. The global router routes them again in its incremental mode and
# the detailed router then works from those guides. Every other net is held (flow/hold.tcl), so that the router does
# not move the wires of paths that the ECO left alone, but for nets on the lower layers beside the rerouted nets'
# cells, which the router may move to reach those pins.
source [file dirname [info script]]/hold.tcl
set rerouted {}
set unchanged {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[is_supply $net]} { continue }
  if {![info exists start_pins($name)] || $start_pins($name) ne [net_pins $net]} {
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  } else {
    lappend unchanged $name
  }
}
global_route -end_incremental -congestion_report_file $results/congestion.rpt

set rerouted_cells {}
foreach name $rerouted {
  foreach iterm [[$block findNet $name] getITerms] {
    lappend rerouted_cells [$iterm getInst]
  }
}
hold_wires $block $unchanged [lsort -unique $rerouted_cells] $::env(ECO_HOLD_MARGIN) 3
route_detail $results/route_drc.rpt
release_wires
hook route_check

# REPAIR ON EXTRACTED WIRES
# The routed wires of the new cones run longer than their placement estimates, and the cones pass through start cells
# that the frozen design sized for its own paths. The router repairs twice more on extracted wires, with every start
# cell locked in place and every unchanged net held: first the new cells alone, which may be resized, moved or
# buffered, then the threshold of any cell, which keeps its footprint.
set relocked {}
foreach inst [$block getInsts] {
  if {[info exists start_master([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend relocked $inst
  }
}
hold_start $block 1
hook routed
foreach inst [$block getInsts] {
  if {[info exists start_master([$inst getName])]} { $inst setDoNotTouch 0 }
}
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} { source $::env(ECO_HOOKS) }
hook routed_in_place
hold_start $block 0
foreach inst $relocked { $inst setPlacementStatus PLACED }
hook route_check

# MARKERS LEFT
# A marker that the router leaves is routed again with the wires near it (flow/markers.tcl).
source [file dirname [info script]]/markers.tcl

set round 0
set markers [count_markers $results/markers_0.rpt $results/route_drc.rpt]
puts "eco route: $markers markers after the first route"
while {$markers > 0 && $round < $::env(ECO_ROUTE_ROUNDS)} {
  incr round
  set destroyed [reroute_markers $results/markers_[expr {$round - 1}].rpt $round $::env(ECO_RIP_MARGIN) $results/route_drc_$round.rpt]
  foreach name $destroyed {
    if {[lsearch -exact $rerouted $name] < 0} { lappend rerouted $name }
  }
  set markers [count_markers $results/markers_$round.rpt $results/route_drc_$round.rpt]
  puts "eco route: round $round, [llength $destroyed] nets routed again, $markers markers left"
}

# ANTENNAS
# Rerouted long nets can break the antenna rules again. The detailed router cures them at its end, so a violation
# left over gets one more call of it.
set antennas [check_antennas -report_file $results/antenna.rpt]
if {$antennas > 0} {
  route_detail $results/route_drc_antenna.rpt
  hook route_check
  set antennas [check_antennas -report_file $results/antenna.rpt]
  set markers [count_markers $results/markers_antenna.rpt $results/route_drc_antenna.rpt]
}
puts "eco route: $markers markers, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} { stop "$markers router markers and $antennas antenna violations are left" }

# FILL
set fillers_kept [expr {$fillers_before - $fillers_removed}]
filler_placement $::env(FILL_CELLS)
set fillers_added [expr {-$fillers_kept}]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} { incr fillers_added }
}
check_placement -verbose
global_connect

# CHANGE REPORT
# A start cell that moved or changed master, a removed cell, and a net whose wiring differs from the start although its
# pins did not change (one that the router moved out of the way).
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
set pins_changed 0
set wiring_changed 0
set neighbours_moved 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[is_supply $net]} { continue }
  set changed_pins [expr {![info exists start_pins($name)] || $start_pins($name) ne [net_pins $net]}]
  if {$changed_pins} { incr pins_changed }
  if {[info exists start_wiring($name)] && $start_wiring($name) eq [net_wiring $net]} { continue }
  incr wiring_changed
  if {!$changed_pins} { incr neighbours_moved }
}
set report [open $results/changes.txt w]
puts $report "cells_added [llength $added]"
puts $report "cells_added_by_copy $copied"
puts $report "cells_added_by_repair [expr {[llength $added] - $copied}]"
puts $report "new_cells_resized_by_repair $new_resized"
puts $report "cells_removed $removed"
puts $report "cells_moved $moved"
puts $report "cells_resized $resized"
puts $report "fillers_removed $fillers_removed"
puts $report "fillers_added $fillers_added"
puts $report "nets_removed $nets_removed"
puts $report "nets_pins_changed $pins_changed"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "nets_wiring_changed $wiring_changed"
puts $report "nets_moved_aside $neighbours_moved"
puts $report "route_rounds $round"
puts $report "cells_renamed [llength $renames]"
close $report
puts "eco: [llength $added] cells added, $removed removed, $moved moved, $resized resized, [llength $rerouted] nets rerouted, $wiring_changed nets with new wiring"

# A new name takes the escaped brackets of the name it replaces, as the netlist reader stored it. With bare brackets
# the extracted SPEF names pins that the timing checks cannot find, and every net on the register loses its parasitics.
foreach rename $renames {
  lassign $rename inst_name new_name
  set inst [$block findInst $inst_name]
  if {[string first "\\\[" [$inst getName]] >= 0} {
    set new_name [string map [list "\[" "\\\[" "\]" "\\\]"] $new_name]
  }
  $inst rename $new_name
}

# EXTRACTION AND REPORTS
# As in the final stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$block_name.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/$block_name.spef
}

# LATE LAUNCH REGISTERS
# The ECO's new wires lie beside frozen paths that had little slack, such as those into the merge-key gate enables,
# whose cells are all SLVT but their RVT launch register. A register that launches a path under ECO_LAUNCH_SLACK
# at the slow corner takes the SLVT cell of the same footprint, unless that leaves a path from it with under
# ECO_LAUNCH_HOLD of hold slack at the fast corner. The wires stay as they are.
set launch_swaps 0
set launch_kept 0
array set launch_tried {}
for {set round 0} {$round < 20} {incr round} {
  set round_swaps 0
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $::env(ECO_LAUNCH_SLACK) -sort_by_slack] {
    set start [get_property $path_end startpoint]
    if {[get_cells -quiet -of_objects $start] eq ""} { continue }
    set cell [get_cells -of_objects $start]
    set inst [sta::sta_to_db_inst $cell]
    if {[info exists launch_tried([$inst getName])]} { continue }
    set launch_tried([$inst getName]) 1
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} { continue }
    if {[$db findMaster ${base}_ASAP7_75t_SL] eq "NULL"} { continue }
    replace_cell $cell ${base}_ASAP7_75t_SL
    set hold_end [find_timing_paths -from $start -path_delay min -corner fast -group_path_count 1]
    if {$hold_end ne "" && [get_property $hold_end slack] < $::env(ECO_LAUNCH_HOLD)} {
      replace_cell $cell $master
      incr launch_kept
      continue
    }
    puts [format "eco launch: %s %s to SL, setup %.1f ps before" [get_full_name $cell] $master [get_property $path_end slack]]
    incr launch_swaps
    incr round_swaps
  }
  if {$round_swaps == 0} { break }
}
puts "eco launch: $launch_swaps registers on SLVT, $launch_kept kept for hold"
set report [open $results/changes.txt a]
puts $report "registers_on_slvt $launch_swaps"
puts $report "registers_kept_for_hold $launch_kept"
close $report

# LATE PATH CELLS
# A path that is still under ECO_PATH_SLACK at the slow corner keeps RVT and LVT cells where the frozen design did not
# need SLVT, such as the inverters and the capture registers of the L2 queue count that the new cone now reaches late,
# and the routed repair leaves them, since each swap gains only a few picoseconds. Each such cell of the path, and its
# capture register, takes the SLVT cell of the same footprint, unless the worst hold slack at the fast corner then
# falls under ECO_LAUNCH_HOLD. A cell is tried once, in rounds over the late paths until none changes.
set path_swaps 0
set path_kept 0
array set path_tried {}
for {set round 0} {$round < 20} {incr round} {
  set round_swaps 0
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 \
                      -slack_max $::env(ECO_PATH_SLACK) -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} { continue }
      set inst [sta::sta_to_db_inst $cell]
      if {[info exists path_tried([$inst getName])]} { continue }
      set path_tried([$inst getName]) 1
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} { continue }
      if {[$db findMaster ${base}_ASAP7_75t_SL] eq "NULL"} { continue }
      replace_cell $cell ${base}_ASAP7_75t_SL
      if {[worst_slack -min -corner fast] < $::env(ECO_LAUNCH_HOLD)} {
        replace_cell $cell $master
        incr path_kept
        continue
      }
      puts [format "eco path: %s %s to SL, setup %.1f ps before" [get_full_name $cell] $master [get_property $path_end slack]]
      incr path_swaps
      incr round_swaps
    }
  }
  if {$round_swaps == 0} { break }
}
puts "eco path: $path_swaps cells of late paths on SLVT, $path_kept kept for hold"
set report [open $results/changes.txt a]
puts $report "path_cells_on_slvt $path_swaps"
puts $report "path_cells_kept_for_hold $path_kept"
close $report

foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $results/timing_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $results/timing_$corner.rpt
  report_tns -digits 1 >> $results/timing_$corner.rpt
  puts [format "eco %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts [format "eco: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/electrical.rpt

write_verilog $results/$block_name.v
write_sdc $results/$block_name.sdc
check_stage
save_stage eco
