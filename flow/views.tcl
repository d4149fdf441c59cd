source [file dirname [info script]]/load.tcl

# One corner a session: with both loaded, the fast model took the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_db $::env(BUILD_DIR)/final/$block_name.odb
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/final/$block_name.spef

# TIMING MODEL
write_timing_model -library_name ${block_name}_$corner $results/${block_name}_$corner.lib

# ABSTRACT
# The reserved M7 tracks belong to the top level, so their blockages leave the database before the abstract is written.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set removed 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $::env(RESERVED_LAYER)} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "$removed reserved-track blockages left out of the abstract"
  write_abstract_lef $results/$block_name.lef
}
