set_thread_count 4

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

foreach name {VIEWS_SIDE VIEWS_LIBS VIEWS_SDC VIEWS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set side $::env(VIEWS_SIDE)
foreach file [concat $::env(VIEWS_LIBS) [list $::env(VIEWS_SDC)]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# A constraint that matches nothing is only a warning in the timer, so it stops the session here.
proc read_constraints {sdc} {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  if {[regexp -line {^.*(not found|matches no).*$} $messages line]} {
    fail "constraints that match nothing in $sdc: $line"
  }
}

# CONSTRAINTS
# Both sides read one copy of the block's constraints. The model was written without a driver on the clock ports, so
# they have none on either side. The model side leaves out the sign-off helper, whose edge it defines itself below.
set stream [open $::env(VIEWS_SDC)]
set text [read $stream]
close $stream
set text [regsub -all -line {^(\s*set_driving_cell\s.*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]}]
if {$side eq "model"} {
  set text [regsub -all -line {^\s*source\s+\S*sdc\.tcl\s*$} $text ""]
}
set copy [file rootname $::env(VIEWS_REPORT)].sdc
set stream [open $copy w]
puts -nonewline $stream $text
close $stream

# The model cannot carry the credit for clock paths that a port's register shares with the reference register of the
# budgets, so neither side takes it.
set sta_crpr_enabled 0

# FLAT BLOCK
# The block as laid out, with its parasitics.
if {$side eq "flat"} {
  foreach name {VIEWS_DB VIEWS_SPEF} {
    if {![file readable $::env($name)]} {
      fail "cannot read $::env($name)"
    }
  }
  # The parasitics are read before the constraints, so that the reference register of the port budgets is chosen on
  # extracted wires, and again after them, because loads set after the parasitics are timed wrongly until then.
  read_db $::env(VIEWS_DB)
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  read_constraints $copy
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEWS_SPEF)
  foreach clock [all_clocks] {
    set edge [at_mean_arrival [get_name $clock]]
    set reference [get_pins [lindex $edge [expr {[lsearch $edge -reference_pin] + 1}]]]
    puts [format "reference of %s: %s, early %.2f ps, late %.2f ps, mean %.2f ps" [get_name $clock] [get_full_name $reference] \
      [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] [mean_clock_arrival [get_name $clock]]]
  }

# TIMING MODEL IN A WRAPPER
# The model stands as one instance in a top of its own whose ports have the block's names, so that the constraints
# read unchanged. Its clocks are propagated, so that the model's own insertion delay reaches its checks and arcs. The
# ports' delays count from the registers' mean clock arrival inside the block, so they are clocked by a virtual copy
# of each clock whose source latency is the reference register's early and late arrival at this corner, as the views
# session wrote them down.
} elseif {$side eq "model"} {
  foreach name {VIEWS_MODEL VIEWS_WRAPPER VIEWS_CLOCKS} {
    if {![file readable $::env($name)]} {
      fail "cannot read $::env($name)"
    }
  }
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_WRAPPER)
  if {![link_design sector_agent_wrapper]} {
    fail "the wrapper does not link to the timing model"
  }

  set stream [open $::env(VIEWS_CLOCKS)]
  set clock_lines [split [string trim [read $stream]] "\n"]
  close $stream
  foreach line $clock_lines {
    if {[llength $line] != 12 || [lindex $line 0] ne "clock"} {
      fail "cannot parse the clock line: $line"
    }
    lassign $line - name - period - mean - reference - early - late
    create_clock -name ${name}_outside -period $period
    set_clock_latency -source -early $early [get_clocks ${name}_outside]
    set_clock_latency -source -late $late [get_clocks ${name}_outside]
    set outside($name) ${name}_outside
  }
  proc at_mean_arrival {clock} {
    if {![info exists ::outside($clock)]} {
      fail "no mean arrival of clock $clock in $::env(VIEWS_CLOCKS)"
    }
    return [list -clock $::outside($clock)]
  }
  read_constraints $copy
  foreach name [array names outside] {
    set_propagated_clock [get_clocks $name]
  }
} else {
  fail "VIEWS_SIDE is $side, not flat or model"
}

# SLACK AT EACH PORT
# The worst setup and hold slack of the paths that start at an input or end at an output; "none" where no path is timed.
proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

set report [open $::env(VIEWS_REPORT) w]
set timed 0
set signal_ports {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {[lsearch {power ground} $direction] >= 0} { continue }
  if {[lsearch {input output} $direction] < 0} {
    fail "port [get_full_name $port] has direction $direction"
  }
  set setup [slack_text [get_property $port slack_max]]
  set hold [slack_text [get_property $port slack_min]]
  if {$setup ne "none"} { incr timed }
  lappend signal_ports $port
  puts $report [list port [get_full_name $port] $direction setup $setup hold $hold]
}
close $report
puts "views timing $side: [llength $signal_ports] ports, $timed with a timed setup path"
