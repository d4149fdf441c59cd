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
  north_west [list h2d_req_* h2d_rsp_*] [format "top:0-%.3f" $bank_edge] \
  north_middle [list h2d_data_* d2h_data_*] [format "top:%.3f-%.3f" $bank_edge [expr {$die_width - $bank_edge}]] \
  north_east [list d2h_req_* d2h_rsp_*] [format "top:%.3f-%.3f" [expr {$die_width - $bank_edge}] $die_width] \
  south [list st_* own_* l2_*] "bottom:*" \
  west [list apb_p* clk apb_clk rst_n apb_rst_n scan_*] "left:*" \
]
set assigned 0
foreach {group patterns region} $groups {
  set names [ports_like $patterns]
  if {[llength $names] == 0} {
    stop "no ports match $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $region
  puts "pins $group: [llength $names] on $region"
  incr assigned [llength $names]
}
if {$assigned != [llength [$block getBTerms]]} {
  stop "[expr {[llength [$block getBTerms]] - $assigned}] ports have no edge"
}

place_pins -hor_layers $::env(PIN_LAYER_WE) -ver_layers $::env(PIN_LAYER_NS) -corner_avoidance 2.16 -min_distance 0.096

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
