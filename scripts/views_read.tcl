set_thread_count 4

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

foreach name {VIEWS_READ VIEWS_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set what $::env(VIEWS_READ)
set inputs [list $::env(VIEWS_NETLIST)]
foreach name {VIEWS_LEFS VIEWS_LIBS VIEWS_FILE} {
  if {[info exists ::env($name)]} {
    lappend inputs {*}$::env($name)
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# A command's messages, printed, with every warning and error among them returned.
proc messages_of {command} {
  with_output_to_variable messages { set status [catch {uplevel 1 $command} result] }
  puts -nonewline $messages
  set found [regexp -all -inline -line {^.*(?:\[WARNING|\[ERROR|Warning:|Error:).*$} $messages]
  if {$status} {
    lappend found "ERROR: $result"
  }
  return $found
}

switch $what {
  abstract {
    # ABSTRACT IN A TOP
    # The abstract stands as the master of one instance in a top whose ports have the block's names.
    foreach lef $::env(VIEWS_LEFS) {
      read_lef $lef
    }
    read_lef $::env(VIEWS_FILE)
    read_verilog $::env(VIEWS_NETLIST)
    # No Liberty is read here, so the warning that the block has none is expected.
    set found [lsearch -all -inline -not -regexp [messages_of {link_design sector_agent_wrapper}] {ORD-2011.* sector_agent has no liberty}]
    if {[llength $found] > 0} {
      fail "linking the wrapper to the abstract: [lindex $found 0]"
    }
    set master [[ord::get_db] findMaster sector_agent]
    if {$master eq "NULL" || ![$master isBlock]} {
      fail "the abstract gives no block master sector_agent"
    }
    set instance [[ord::get_db_block] findInst u_block]
    set connected 0
    foreach iterm [$instance getITerms] {
      if {[$iterm getNet] ne "NULL"} { incr connected }
    }
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[lsearch {POWER GROUND} [$mterm getSigType]] < 0} { incr signal }
    }
    if {$connected != $signal} {
      fail "$connected of the $signal signal pins of the abstract are connected in the wrapper"
    }
    puts [format "views read abstract: master sector_agent %.3f x %.3f um, %d signal pins, all %d connected in the wrapper" \
      [expr {[$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}] \
      [expr {[$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}] $signal $connected]
  }
  netlist {
    # NETLIST WITH THE KIT'S CELLS
    foreach lef $::env(VIEWS_LEFS) {
      read_lef $lef
    }
    foreach lib $::env(VIEWS_LIBS) {
      read_liberty $lib
    }
    read_verilog $::env(VIEWS_NETLIST)
    set found [messages_of {link_design sector_agent}]

    # Taps and fillers have no Liberty. A cell without one is accepted only if it has no signal pin.
    set physical {}
    foreach line $found {
      if {[regexp {ORD-2011\] LEF master (\S+) has no liberty cell} $line -> name]} {
        foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
          if {[lsearch {POWER GROUND} [$mterm getSigType]] < 0} {
            fail "cell $name has signal pin [$mterm getName] and no Liberty"
          }
        }
        lappend physical $name
        continue
      }
      fail "linking the netlist: $line"
    }
    set block [ord::get_db_block]
    set macros 0
    foreach instance [$block getInsts] {
      if {[[$instance getMaster] isBlock]} { incr macros }
    }
    puts "views read netlist: [llength [$block getInsts]] instances, $macros of them macros, [llength [$block getBTerms]] ports,\
      [llength $physical] cells without Liberty and without signal pins ([join [lsort $physical] {, }])"
  }
  spef {
    # PARASITICS
    foreach lib $::env(VIEWS_LIBS) {
      read_liberty $lib
    }
    read_verilog $::env(VIEWS_NETLIST)
    link_design sector_agent
    set found [messages_of {read_spef $::env(VIEWS_FILE)}]
    if {[llength $found] > 0} {
      fail "reading the parasitics: [lindex $found 0]"
    }
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      puts $annotation
      fail "cannot read the annotation report"
    }

    # The report also lists output pins that drive no net, or a net without a load, which have no wire to annotate.
    set unannotated {}
    set open_outputs 0
    foreach line [split $annotation "\n"] {
      if {![regexp {^\s+(\S+)\s*$} $line -> name]} { continue }
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} { set pin [get_ports -quiet $name] }
      if {[llength $pin] == 0} {
        fail "the annotation report names $name, which is no pin or port"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0 || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
        incr open_outputs
        continue
      }
      lappend unannotated $name
    }
    if {$open_outputs + [llength $unannotated] != $listed} {
      fail "the annotation report lists $listed drivers, of which [expr {$open_outputs + [llength $unannotated]}] were read"
    }
    if {[llength $unannotated] > 0 || $partial > 0} {
      foreach name [lrange $unannotated 0 9] { puts "unannotated: net of $name" }
      fail "[llength $unannotated] nets unannotated and $partial partly annotated by $::env(VIEWS_FILE)"
    }
    puts "views read spef: $::env(VIEWS_FILE) annotates the net of every driver, [llength [get_nets *]] nets;\
      $open_outputs output pins drive no net or a net without a load"
  }
  sdc {
    # CONSTRAINTS
    foreach lib $::env(VIEWS_LIBS) {
      read_liberty $lib
    }
    read_verilog $::env(VIEWS_NETLIST)
    link_design sector_agent
    set found [messages_of {read_sdc $::env(VIEWS_FILE)}]
    if {[llength $found] > 0} {
      foreach line [lrange $found 0 9] { puts "FOUND $line" }
      fail "[llength $found] warnings and errors reading $::env(VIEWS_FILE)"
    }
    puts "views read sdc: $::env(VIEWS_FILE) read without a warning, [llength [all_clocks]] clocks"
  }
  default {
    fail "VIEWS_READ is $what, not abstract, netlist, spef or sdc"
  }
}
