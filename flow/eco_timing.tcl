source [file dirname [info script]]/load.tcl

read_db $::env(TIMING_DB)
# The port budgets follow the registers' mean clock arrival on a layout with its tree, as in the final stage.
set ::clock_tree_built 1
read_constraints $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
hook constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TIMING_SPEF)
}

# SLACK BY CORNER
# Setup is read at the slow corner and hold at the fast one, as at sign-off; the other two are given for comparison.
set mode $::env(TIMING_MODE)
set label $::env(TIMING_LABEL)
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $results/timing_${label}_${mode}_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $results/timing_${label}_${mode}_$corner.rpt
  puts [format "timing %s %s %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $label $mode $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
