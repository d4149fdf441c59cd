# ROUTER MARKERS
# A marker that the router leaves is routed again from scratch: every net it names loses its wires, and so does every
# other signal net with wire near it, in a square that grows each round, so that the router can lay out the spot anew
# rather than push the same wires about. Clock nets go only when a marker names them. Each round draws new router
# choices.
proc read_markers {report} {
  set names {}
  set boxes {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names $name
      }
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line all x_low y_low x_high y_high]} {
      lappend boxes [list [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]]
    }
  }
  close $file
  return [list [lsort -unique $names] $boxes]
}

# The router's own check writes the report where the hook file has one. Otherwise the markers are those that the last
# detailed route reported, which is passed in as well.
proc count_markers {report {last_route ""}} {
  if {![hook count_markers $report]} {
    if {$last_route eq "" || ![file exists $last_route]} { stop "no marker check and no report of the last route" }
    file copy -force $last_route $report
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

proc overlaps {box x_low y_low x_high y_high} {
  lassign $box box_x_low box_y_low box_x_high box_y_high
  return [expr {$x_low <= $box_x_high && $box_x_low <= $x_high && $y_low <= $box_y_high && $box_y_low <= $y_high}]
}

proc nets_near {boxes margin} {
  set grown {}
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    lappend grown [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]]
  }
  set names {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set bounds [$wire getBBox]
    set candidates {}
    foreach box $grown {
      if {[overlaps $box [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]} { lappend candidates $box }
    }
    if {[llength $candidates] == 0} { continue }
    $shapes begin $wire
    set near 0
    while {!$near && [$shapes next $shape]} {
      foreach box $candidates {
        if {[overlaps $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set near 1
          break
        }
      }
    }
    if {$near} { lappend names [$net getName] }
  }
  return $names
}

# Routes again the nets of one round and returns the names of those that lost their wires.
proc reroute_markers {report round margin drc_report} {
  lassign [read_markers $report] names boxes
  set names [lsort -unique [concat $names [nets_near $boxes [dbu [expr {$round * $margin}]]]]]
  set block [ord::get_db_block]
  global_route -start_incremental
  set destroyed {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [lsearch {POWER GROUND} [$net getSigType]] >= 0} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      lappend destroyed $name
    }
  }
  global_route -end_incremental
  route_detail $drc_report -or_seed $round
  hook route_check
  return $destroyed
}
