source [file dirname [info script]]/load.tcl
load_stage close propagated

set block [ord::get_db_block]

# The port nets were held to their buffers only for the repairs. The hold comes off, so that later edits of the
# database can connect to them.
foreach bterm [$block getBTerms] {
  [$bterm getNet] setDoNotTouch 0
}

# EXTRACTION
# The kit's rules hold one model, so one extraction serves both corners, and each corner reads it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$block_name.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/$block_name.spef
}

# REPORTS
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $results/timing_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $results/timing_$corner.rpt
  report_tns -digits 1 >> $results/timing_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/electrical.rpt
report_clock_skew -digits 1 > $results/clock.rpt
report_design_area > $results/area.rpt
puts [format "final: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# HAND-OFF NETLIST AND CONSTRAINTS
write_verilog $results/$block_name.v
write_sdc $results/$block_name.sdc
check_stage
save_stage final
