set_thread_count 4
suppress_message STA 1212

proc stop {message} {
  puts "ERROR: $message"
  exit 1
}

# KIT VIEWS
# Each session reads the libraries of one corner only. With two corners loaded, the fast model took the slow
# clock-to-output.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

set block_name sector_agent
set layout $::env(VIEW_SOURCE)
set results $::env(RESULTS_DIR)
set ::clock_tree_built 1
read_db $layout/$block_name.odb
set block [ord::get_db_block]

proc read_constraints {sdc} {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  if {[regexp -line {^.*(not found|matches no).*$} $messages line]} {
    stop "constraints that match nothing in $sdc: $line"
  }
}

switch $::env(VIEW) {
  model {
    # TIMING MODEL
    # The constraints have no driving cells here, because the model would count the clock port's driver into every arc.
    # The parasitics are read before the constraints, so that the reference register of the port budgets is chosen on
    # extracted wires, and again after them, because loads set after the parasitics are timed wrongly until then.
    set corner $::env(VIEW_CORNER)
    read_spef $layout/$block_name.spef
    read_constraints $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $layout/$block_name.spef
    write_timing_model -library_name ${block_name}_$corner $results/${block_name}_$corner.lib

    # CLOCK ARRIVAL
    # The port budgets count from the registers' mean clock arrival. The reference register that the constraints
    # chose for it, and its early and late arrival at this corner, go beside the model for the top level.
    set stream [open $results/${block_name}_$corner.clocks w]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set edge [at_mean_arrival $name]
      set reference [get_pins [lindex $edge [expr {[lsearch $edge -reference_pin] + 1}]]]
      set early [get_property $reference arrival_min_rise]
      set late [get_property $reference arrival_max_rise]
      puts $stream [list clock $name period [get_property $clock period] mean [format %.2f [mean_clock_arrival $name]] \
        reference [get_full_name $reference] early [format %.2f $early] late [format %.2f $late]]
    }
    close $stream
  }
  abstract {
    # ABSTRACT
    # The reserved-track blockages belong to the top level, so they leave the database before the abstract is written.
    set removed 0
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq $::env(RESERVED_LAYER)} {
        odb::dbObstruction_destroy $obstruction
        incr removed
      }
    }
    puts "$removed reserved-track blockages left out of the abstract"
    write_abstract_lef $results/${block_name}_merged.lef
  }
  constraints {
    # CONSTRAINTS
    # Written from the mode's own file on the extracted layout, with the reference registers of the port budgets named.
    set mode $::env(VIEW_MODE)
    read_spef $layout/$block_name.spef
    read_constraints $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc $results/${block_name}_$mode.sdc
  }
  default {
    stop "VIEW is $::env(VIEW), not model, abstract or constraints"
  }
}
