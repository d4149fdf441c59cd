# HELD WIRES
# The detailed router rips up any net in a region that it works on, so on a routed database it moves the wires of
# nets that an edit did not touch, and their timing with them. A held net keeps its wiring: its wire is detached from
# it, and each of its shapes stands as a box of special wiring, which the router reads as a fixed obstacle and never
# rips up. Release takes the boxes away and gives each net its own wire back. Boxes are truncated at their ends, so
# that they cover exactly what the wire covers.

# Pins of the given cells need room for the router to reach them, so a net with a shape on the pin layers (up to
# routing level pin_levels, with the vias between them) within margin microns of any of those cells stays free.
proc hold_wires {block names cells margin pin_levels} {
  set ::held_wires {}
  set shape [odb::dbShape]
  set itr [odb::new_dbWireShapeItr]
  set boxes 0
  set freed 0

  # Areas around the cells, by buckets of five microns
  set bucket [dbu 5.0]
  set pad [dbu $margin]
  array set area {}
  foreach inst $cells {
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $pad}]
    set y_low [expr {[$box yMin] - $pad}]
    set x_high [expr {[$box xMax] + $pad}]
    set y_high [expr {[$box yMax] + $pad}]
    for {set i [expr {$x_low / $bucket}]} {$i <= $x_high / $bucket} {incr i} {
      for {set j [expr {$y_low / $bucket}]} {$j <= $y_high / $bucket} {incr j} {
        lappend area($i,$j) [list $x_low $y_low $x_high $y_high]
      }
    }
  }

  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set near 0
    set shapes {}
    odb::dbWireShapeItr_begin $itr $wire
    while {[odb::dbWireShapeItr_next $itr $shape]} {
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list $via $x1 $y1 $x2 $y2 [$shape getViaXY]]
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set layer [$shape getTechLayer]
        lappend shapes [list $layer $x1 $y1 $x2 $y2]
        set level [$layer getRoutingLevel]
      }
      if {$near || $level > $pin_levels} { continue }
      for {set i [expr {$x1 / $bucket}]} {!$near && $i <= $x2 / $bucket} {incr i} {
        for {set j [expr {$y1 / $bucket}]} {!$near && $j <= $y2 / $bucket} {incr j} {
          if {![info exists area($i,$j)]} { continue }
          foreach cell_area $area($i,$j) {
            lassign $cell_area a1 b1 a2 b2
            if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
              set near 1
              break
            }
          }
        }
      }
    }
    if {$near} {
      incr freed
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $shapes {
      if {[llength $box] == 6} {
        odb::dbSBox_create $swire [lindex $box 0] {*}[lindex $box 5] STRIPE
      } else {
        odb::dbSBox_create $swire {*}$box STRIPE
      }
      incr boxes
    }
    $wire detach
    $net setSpecial
    lappend ::held_wires [list $net $wire]
  }
  odb::delete_dbWireShapeItr $itr
  puts "held wires: [llength $::held_wires] nets held with $boxes boxes, $freed left free near the cells"
  return [llength $::held_wires]
}

proc release_wires {} {
  foreach held $::held_wires {
    lassign $held net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "held net [$net getName] was given a new wire while held"
    }
    $wire attach $net
  }
  puts "held wires: [llength $::held_wires] nets released"
  set ::held_wires {}
}
