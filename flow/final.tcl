source [file dirname [info script]]/load.tcl
load_stage route propagated

set block [ord::get_db_block]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$block_name.spef
read_spef $results/$block_name.spef

# REPORTS
foreach corner [sta::corners] {
  set name [$corner name]
  report_checks -corner $name -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $results/timing_$name.rpt
  report_checks -corner $name -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $results/timing_$name.rpt
  report_tns -digits 1 >> $results/timing_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/electrical.rpt
report_clock_skew -digits 1 > $results/clock.rpt
report_design_area > $results/area.rpt
puts [format "final: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# HAND-OFF VIEWS
write_verilog $results/$block_name.v
write_sdc $results/$block_name.sdc
check_stage
save_stage final
