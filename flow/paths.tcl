source [file dirname [info script]]/load.tcl
load_stage place
estimate_parasitics -placement

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew input_pin} -digits 1 > $results/paths.rpt

# ENDPOINT GROUPS
# The worst path into each group of endpoints, which are named alike but for their indices.
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  regsub {(\$\w+)?/[A-Z]+$} $pin {} group
  regsub -all {\[\d+\]} $group {[*]} group
  if {![dict exists $groups $group]} {
    dict set groups $group [list [get_property $path slack] 1 [get_full_name [get_property $path startpoint]]]
  } else {
    dict set groups $group [lreplace [dict get $groups $group] 1 1 [expr {[lindex [dict get $groups $group] 1] + 1}]]
  }
}
set out [open $results/endpoint_groups.txt w]
foreach {group entry} $groups {
  lassign $entry slack count start
  puts $out [format "%8.1f %5d %s <- %s" $slack $count $group $start]
}
close $out
