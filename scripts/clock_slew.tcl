set_thread_count 1

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

foreach name {CLOCK_SLEW_MODE CLOCK_SLEW_CORNER CLOCK_SLEW_LIBS CLOCK_SLEW_LAYOUT CLOCK_SLEW_SPEF CLOCK_SLEW_SDC CLOCK_SLEW_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(CLOCK_SLEW_MODE)
set corner $::env(CLOCK_SLEW_CORNER)
set layout $::env(CLOCK_SLEW_LAYOUT)
set spef $::env(CLOCK_SLEW_SPEF)
set sdc $::env(CLOCK_SLEW_SDC)
foreach file [concat $::env(CLOCK_SLEW_LIBS) [list $layout $spef $sdc]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# LIMIT
# The limit is the mode's own clock-path transition line, which must appear exactly once with a plain number.
set stream [open $sdc]
set lines [split [read $stream] "\n"]
close $stream
set limits {}
foreach line $lines {
  if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} { continue }
  if {![regexp {^\s*set_max_transition\s+-clock_path\s+([0-9]+(\.[0-9]+)?)\s+\[all_clocks\]\s*$} $line -> value]} {
    fail "cannot parse the clock-path transition line of $sdc: $line"
  }
  lappend limits $value
}
if {[llength $limits] != 1} {
  fail "$sdc has [llength $limits] clock-path transition limits, not one"
}
set limit [lindex $limits 0]

# DESIGN AND CORNER
foreach lib $::env(CLOCK_SLEW_LIBS) {
  read_liberty $lib
}
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(CLOCK_SLEW_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  fail "$sdc defines no clock"
}

# CLOCK NETWORK
# The walk starts at each clock's source and passes through buffers, inverters, clock gates and any other
# combinational cell, and stops at register and macro pins.
proc cell_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell eq ""} { return unknown }
  if {[get_property $lib_cell is_buffer]} { return buffer }
  if {[get_property $lib_cell is_inverter]} { return inverter }
  if {[get_property $lib_cell is_clock_gate]} { return gate }
  if {[get_property $lib_cell is_memory] || [get_property $lib_cell is_macro]} { return macro }
  if {[get_property $lib_cell is_sequential]} { return register }
  return logic
}

array set kind {}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set kind([get_full_name $source]) source
    lappend pending $source
  }
}
array set seen_net {}
while {[llength $pending] > 0} {
  set driver [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    fail "clock pin [get_full_name $driver] drives no net"
  }
  if {[info exists seen_net([get_full_name $net])]} { continue }
  set seen_net([get_full_name $net]) 1
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell_kind [cell_kind $load]
    set kind([get_full_name $load]) $cell_kind
    if {[lsearch {buffer inverter gate logic} $cell_kind] < 0} { continue }
    if {$cell_kind eq "gate" && ![get_property $load is_clock]} { continue }
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
      set kind([get_full_name $output]) $cell_kind
      lappend pending $output
    }
  }
}

# Every clock pin of a register, clock gate or macro must lie on the walked network.
set unreached {}
foreach cell [get_cells -hierarchical *] {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell eq "" || !([get_property $lib_cell is_sequential] || [get_property $lib_cell is_memory])} { continue }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} { continue }
    if {![info exists kind([get_full_name $pin])]} {
      lappend unreached [get_full_name $pin]
    }
  }
}

# PARASITICS
# A clock net without parasitics would be timed as a bare pin load, so any such driver fails the check.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set annotation_read 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ } $name]} {
    set annotation_read 1
    continue
  }
  if {[info exists kind($name)]} {
    lappend unannotated $name
  }
}
if {!$annotation_read} {
  puts $annotation
  fail "cannot parse the parasitic annotation report"
}

# SLEWS
set rows {}
set unread {}
foreach name [array names kind] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  set slew ""
  if {$pin ne ""} {
    set slew [get_property $pin slew_max]
  }
  if {![string is double -strict $slew]} {
    lappend unread $name
    continue
  }
  lappend rows [list $slew $name $kind($name)]
}
set rows [lsort -real -decreasing -index 0 $rows]

# REPORT
set report [open $::env(CLOCK_SLEW_REPORT) w]
proc out {line} {
  puts $::report $line
  puts $line
}
out "mode $mode, corner $corner, clock-path transition limit $limit ps"
array set count {}
foreach row $rows {
  set group [lindex $row 2]
  if {![info exists count($group)]} { set count($group) 0 }
  incr count($group)
}
array set group_worst {}
foreach row $rows {
  set group [lindex $row 2]
  if {![info exists group_worst($group)]} { set group_worst($group) $row }
}
foreach group [lsort [array names count]] {
  lassign $group_worst($group) slew name
  out [format "%-9s %6d pins, worst %5.1f ps at %s" $group $count($group) $slew $name]
}
out "worst pins"
foreach row [lrange $rows 0 19] {
  lassign $row slew name group
  out [format "%8.1f ps  %-8s %s" $slew $group $name]
}

set failures 0
foreach row $rows {
  lassign $row slew name group
  if {$slew > $limit} {
    out [format "FAIL %s %s at %.1f ps is over %s ps" $group $name $slew $limit]
    incr failures
  }
}
foreach name $unreached {
  out "FAIL clock pin $name is reached by no clock"
  incr failures
}
foreach name $unannotated {
  out "FAIL clock net driver $name has no parasitics"
  incr failures
}
foreach name $unread {
  out "FAIL no slew can be read at $name"
  incr failures
}
if {[llength $rows] == 0} {
  out "FAIL no clock pin was found"
  incr failures
}

set worst [lindex $rows 0]
if {$failures > 0} {
  out "clock slew $mode $corner: FAIL, $failures findings, worst [format %.1f [lindex $worst 0]] ps at [lindex $worst 1], limit $limit ps"
  close $report
  exit 1
}
out [format "clock slew %s %s: PASS, worst %.1f ps at %s, limit %s ps, %d pins" $mode $corner [lindex $worst 0] [lindex $worst 1] $limit [llength $rows]]
close $report
