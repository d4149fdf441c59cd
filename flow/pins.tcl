source [file dirname [info script]]/load.tcl
load_stage macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die dx]]
set core [$block getCoreArea]

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# EDGES
# Host channels are on the north edge with the two 512-bit data lanes in the middle, the H2D request and response
# over bank 0 and the D2H request and response over bank 1. Device ports are on the south edge and APB, clocks,
# resets and scan on the west.
set bank_edge [expr {[um [$core xMin]] + 2 * (2 * [um [[[ord::get_db] findMaster $::env(TAG_MACRO)] getWidth]] + $::env(TAG_CHANNEL))}]
set groups [list \
  north [list h2d_req_* h2d_rsp_*] [list 0 $bank_edge] \
  north [list h2d_data_* d2h_data_*] [list $bank_edge [expr {$die_width - $bank_edge}]] \
  north [list d2h_req_* d2h_rsp_*] [list [expr {$die_width - $bank_edge}] $die_width] \
  south [list st_* own_* l2_*] {} \
  west [list apb_p* clk apb_clk rst_n apb_rst_n scan_*] {} \
]

# FROZEN PIN ORDER
# The pin order handed to the top level is frozen in the pin order file, so every pin goes where that file puts it,
# and the pin placer is not run. A port missing from the file, a line naming no port, or a pin outside its group's edge
# or span stops the stage. Pins keep the size that the pin placer gave them when the order was frozen.
array set frozen {}
set edge ""
set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
  if {[regexp {^(North|South|West|East) edge} $line -> name]} {
    set edge [string tolower $name]
  } elseif {[regexp {^\s*\d+\s+(\S+)\s+(M\d)\s+([-\d.]+)\s+([-\d.]+)\s*$} $line -> port layer x y]} {
    if {$edge eq ""} { stop "pin order: $port comes before any edge" }
    set frozen($port) [list $edge $layer $x $y]
  }
}
close $file

set placed 0
foreach {edge patterns span} $groups {
  foreach name [ports_like $patterns] {
    if {![info exists frozen($name)]} { stop "pin order: no place for $name" }
    lassign $frozen($name) frozen_edge layer x y
    if {$frozen_edge ne $edge} { stop "pin order: $name on the $frozen_edge edge, its group is on the $edge edge" }
    if {[llength $span] == 2 && ($x < [lindex $span 0] || $x > [lindex $span 1])} {
      stop "pin order: $name at x $x um, outside its group's span $span"
    }
    set size [expr {$edge eq "west" ? [list $::env(PIN_LENGTH) $::env(PIN_WIDTH)] : [list $::env(PIN_WIDTH) $::env(PIN_LENGTH)]}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    unset frozen($name)
    incr placed
  }
}
if {[array size frozen] > 0} {
  stop "pin order: [array size frozen] lines name no port of the design, such as [lindex [array names frozen] 0]"
}
if {$placed != [llength [$block getBTerms]]} {
  stop "[expr {[llength [$block getBTerms]] - $placed}] ports have no edge"
}
puts "pins placed from $::env(PIN_ORDER_FILE): $placed"

# PIN ORDER
# One line a port for the top level, in order along each edge: west to east on the north and south edges, south to
# north on the west edge.
set rows {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= [$die yMax] - 1000} {
    set edge north
    set along $x
  } elseif {$y <= [$die yMin] + 1000} {
    set edge south
    set along $x
  } elseif {$x <= [$die xMin] + 1000} {
    set edge west
    set along $y
  } else {
    set edge east
    set along $y
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  lappend rows [list $edge $along [$bterm getName] $layer [um $x] [um $y]]
}
set order [open $results/sector_agent.pins.csv w]
puts $order "edge,position,port,layer,x_um,y_um"
foreach edge {north south west east} {
  set position 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer x y
    puts $order [format "%s,%d,%s,%s,%.3f,%.3f" $edge $position $name $layer $x $y]
    incr position
  }
}
close $order

check_stage
save_stage pins
