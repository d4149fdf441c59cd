source [file dirname [info script]]/load.tcl
load_stage place

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# MACRO CLOCK PINS
# The tree builder would put the 21 macros on a tree of their own and clock them well before the registers. Their
# clock pins leave the net for the build and join the nearest leaf of the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [lsearch {clk wclk rclk} [[$iterm getMTerm] getName]] < 0} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "[llength $macro_clocks] macro clock pins taken off their nets"

# CLOCK GATES
# Every gate takes the LVT cell of its size before the tree is built. Its enable setup at the slow corner is 14 to 16 ps
# shorter than the RVT cell's, and the enables from the bank pipelines to the gates of the merge keys end the latest
# paths of the block, 200 ps of tree earlier than the registers that launch them.
set gate_count 0
foreach inst [$block getInsts] {
  if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> size]} { continue }
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$::env(CTS_GATE_FLAVOUR)]
  if {$master eq "NULL"} {
    stop "no cell ${size}_ASAP7_75t_$::env(CTS_GATE_FLAVOUR) for the clock gates"
  }
  $inst swapMaster $master
  incr gate_count
}
puts "$gate_count clock gates on cells of flavour $::env(CTS_GATE_FLAVOUR)"

# TREE
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -max_skew $::env(CTS_MAX_SKEW)

# Loads of a clock net that belong to the tree, by the nets they drive.
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} { continue }
    set inst [$iterm getInst]
    if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} { continue }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[tree_nets [$out getNet]]
      }
    }
  }
  return $found
}

# A leaf is a tree net that reaches at least one register clock pin.
proc leaf_nets {root} {
  set leaves {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] isPlaced] && ![string match clkbuf* [[$iterm getInst] getName]]
          && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock arrival at a pin at the slow corner, midway between early and late.
proc clock_arrival {pin_name} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 [get_pins $pin_name] }
  if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Mean clock arrival at the register pins of a leaf net, from up to four of them.
proc leaf_arrival {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK" || [[[$iterm getInst] getMaster] isBlock]} { continue }
    set arrival [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$arrival ne ""} { lappend arrivals $arrival }
    if {[llength $arrivals] == 4} { break }
  }
  if {[llength $arrivals] == 0} { return "" }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# MACROS ON THE REGISTER TREE
# Each clock pin joins a leaf within reach whose registers are clocked nearest the mean of all registers. The nearest
# leaf alone clocked some macros 100 ps early, because the registers behind clock gates, most of them, come later.
# Every macro pin is driven by a buffer of its own placed beside it. Straight on a leaf, the 25 fF pin and up to
# 40 um of wire reached 139 ps of slew on the routed leaf at the slow corner and 117 ps at the pin at the typical one.
set ::clock_tree_built 1
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set reach [dbu $::env(CTS_MACRO_REACH)]
set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
if {$buffer_master eq "NULL"} {
  stop "no cell $::env(CTS_MACRO_BUFFER) for the macro clock buffers"
}
set halo [dbu [lindex $::env(MACRO_HALO) 0]]
set macro_buffers {}
foreach entry $macro_clocks {
  lassign $entry iterm net_name
  set leaves [leaf_nets [$block findNet $net_name]]
  set bbox [[$iterm getInst] getBBox]
  set mirrored [expr {[[$iterm getInst] getOrient] eq "MY"}]
  set pin_x [expr {$mirrored ? [$bbox xMax] : [$bbox xMin]}]
  set pin_box [$iterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set candidates {}
  foreach leaf $leaves {
    set driver [driver_pin $leaf]
    if {$driver eq ""} { continue }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    lappend candidates [list $distance $leaf]
  }
  set candidates [lsort -integer -index 0 $candidates]

  set index [llength $macro_buffers]
  set buffer [odb::dbInst_create $block $buffer_master clkmacro_$index]
  set net [odb::dbNet_create $block clkmacro_net_$index]
  $net setSigType CLOCK
  set buffer_x [expr {$mirrored ? $pin_x + $halo : $pin_x - $halo - [$buffer_master getWidth]}]
  $buffer setLocation $buffer_x [expr {$pin_y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $candidates 0 1]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend macro_buffers [list $iterm $buffer $candidates]
}
detailed_placement
estimate_parasitics -placement

# The leaf is chosen once the buffers stand, so that the arrival at the macro pin, not at the buffer, is held to the mean.
foreach entry $macro_buffers {
  lassign $entry iterm buffer candidates
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin_arrival [clock_arrival $pin_name]
  set buffer_arrival [clock_arrival [$buffer getName]/A]
  if {$pin_arrival eq "" || $buffer_arrival eq ""} {
    stop "no clock arrival at $pin_name or at its buffer"
  }
  set buffer_delay [expr {$pin_arrival - $buffer_arrival}]
  set best [lindex $candidates 0]
  set best_gap ""
  foreach candidate $candidates {
    lassign $candidate distance leaf
    if {$distance > $reach && $best_gap ne ""} { break }
    set arrival [leaf_arrival $leaf]
    if {$arrival eq ""} { continue }
    set gap [expr {abs($arrival + $buffer_delay - $mean)}]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best $candidate
      set best_gap $gap
    }
  }
  lassign $best distance leaf
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $leaf
  puts [format "%s on %s through %s, driver %.1f um away, buffer %.1f ps, %.1f ps from the mean" $pin_name [$leaf getName] \
    [$buffer getName] [um $distance] $buffer_delay [expr {$best_gap eq "" ? 0 : $best_gap}]]
}
estimate_parasitics -placement
foreach entry $macro_buffers {
  set iterm [lindex $entry 0]
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts [format "%s clocked at %.1f ps, mean %.1f ps, slew %.1f ps" $name [clock_arrival $name] $mean [get_property [get_pins $name] slew_max]]
}

# CLOCK SLEW REPAIR
# A tree buffer or clock gate whose slowest load is over the target at the slow corner takes the next size, in up to
# four rounds. The target lies under the constraints' clock-path limit, because the routed wires are slower than
# these estimates. Clock gates count too: the ICGx1 of the wrapper drives the root buffer of its own branch.
# A gate's output net spans its whole branch, up to 28 leaf buffers, and read 66 ps routed at the slow corner where its
# estimate here had been under 55, so gates take a lower target and sizes up to ICGx5. A buffer that drives only other
# buffers takes the lowest target: such nets inside the gated branches carry 20 to 28 fF when routed, about twice the
# estimate, and BUFx4 drivers on them read 75 to 82 ps at every load.
array set next_size {}
foreach step $::env(CTS_SIZE_STEPS) {
  lassign [split $step :] from to
  set next_size($from) [[ord::get_db] findMaster $to]
}
for {set round 1} {$round <= 4} {incr round} {
  set swapped 0
  set over 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists next_size($master)]} { continue }
    set gate [string match ICG* $master]
    if {!$gate && ![string match clkbuf* [$inst getName]] && ![string match clkmacro* [$inst getName]]} { continue }
    set net [get_nets -quiet -of_objects [get_pins [$inst getName]/[expr {$gate ? "GCLK" : "Y"}]]]
    if {$net eq ""} { continue }
    set worst 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    set target [expr {$gate ? $::env(CTS_GATE_SLEW_TARGET) : $::env(CTS_SLEW_TARGET)}]
    if {!$gate} {
      set trunk 1
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {![string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} { set trunk 0; break }
      }
      if {$trunk} { set target $::env(CTS_TRUNK_SLEW_TARGET) }
    }
    if {$worst <= $target} { continue }
    incr over
    if {$next_size($master) ne "NULL"} {
      $inst swapMaster $next_size($master)
      incr swapped
    }
  }
  puts "clock slew repair, round $round: $over drivers over $::env(CTS_SLEW_TARGET) ps (gates $::env(CTS_GATE_SLEW_TARGET) ps), $swapped of them sized up"
  if {$swapped == 0} { break }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS AFTER THE TREE
# The port delays refer to the mean arrival of the registers, which exists only now, so the constraints are read again.
set_propagated_clock [all_clocks]
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
hook constraints
estimate_parasitics -placement
report_clock_skew -digits 1

# TIMING REPAIR
# Setup at the slow corner and hold at both, with margins for routing.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1 > $results/clock.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $results/timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/timing.rpt
report_tns -digits 1 >> $results/timing.rpt
report_design_area >> $results/timing.rpt
puts [format "clock tree: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

check_stage
save_stage cts
