set_thread_count 4
suppress_message STA 1212

# KIT VIEWS
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
# The stages from the clock tree on time the fast corner too, for hold.
if {[info exists ::env(STAGE_CORNERS)] && [llength $::env(STAGE_CORNERS)] > 1} {
  define_corners {*}$::env(STAGE_CORNERS)
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} elseif {[info exists ::env(STAGE_CORNERS)] && $::env(STAGE_CORNERS) eq "fast"} {
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
  }
} else {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

set block_name sector_agent
set results $::env(RESULTS_DIR)

proc stop {message} {
  puts "ERROR: $message"
  exit 1
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CONSTRAINTS
# A name in the SDC that matches nothing is only a warning in the timer, so the output is read here and any such warning stops the stage.
proc read_constraints {sdc} {
  puts "reading constraints $sdc"
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  set unmatched [regexp -all -inline -line {^.*(not found|matches no).*$} $messages]
  if {[llength $unmatched] > 0} {
    stop "constraints that match nothing in $sdc"
  }
}

# Inputs without a delay are left out: the resets are bounded by set_max_delay alone.
proc check_constraints {} {
  with_output_to_variable findings {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
  }
  # An input that nothing reads (the byte offset of st_addr, for one) is listed as an endpoint once repair has removed
  # its unloaded port buffer. Such inputs are left out, and any other name keeps the check failing.
  set kept {}
  foreach line [split $findings "\n"] {
    set name [string trim $line]
    if {$name ne "" && [llength [get_ports -quiet $name]] == 1 && [get_property [get_ports $name] direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports $name]]]] == 0} {
      puts "unread input $name"
      continue
    }
    if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} { continue }
    if {$name ne ""} { lappend kept $line }
  }
  if {[llength $kept] > 0} {
    puts $findings
    stop "check_setup is not clean"
  }
}

# MACRO LEGALITY
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$grid == 0} { set grid 1 }
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      stop "macro [$inst getName] is not placed and fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stop "macro [$inst getName] lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      stop "macro [$inst getName] is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        stop "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  return [llength $macros]
}

# SUPPLY PINS
proc check_supply {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[lsearch {POWER GROUND} [$iterm getSigType]] < 0} { continue }
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} { puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open > 0} {
    stop "$open supply pins are unconnected"
  }
}

proc check_stage {{macros placed}} {
  check_constraints
  check_supply
  if {$macros eq "placed"} {
    check_macros
  }
}

proc save_stage {stage} {
  global results block_name
  write_db $results/$block_name.odb
  write_def $results/$block_name.def
  puts "STAGE $stage saved"
}

# From the clock tree on, clocks are propagated and the port budgets follow the mean arrival of the registers.
proc load_stage {previous {clocks ideal}} {
  global block_name
  read_db $::env(BUILD_DIR)/$previous/$block_name.odb
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_constraints $::env(SDC_FILE)
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$clocks eq "propagated"} {
    hook constraints
  }
}

# TOOL HOOKS
# A stage calls hook NAME at fixed points. The router's own commands, where one serves better than the common ones,
# sit in the hook file that the tool bindings name, and a stage without that file runs the common steps alone.
proc hook {name args} {
  if {![info exists ::env(PNR_HOOKS)] || $::env(PNR_HOOKS) eq ""} { return 0 }
  if {[info commands hook_$name] eq ""} {
    source $::env(PNR_HOOKS)
  }
  if {[info commands hook_$name] eq ""} { return 0 }
  return [hook_$name {*}$args]
}

# DETAILED ROUTE
# Every stage routes through this proc, so that the hook file can add the router's own limits.
proc route_detail {report args} {
  lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
  set options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $report -verbose 1 {*}$args]
  if {![hook detailed_route $options]} {
    detailed_route {*}$options
  }
}
