source $::env(ROOT)/flow/load.tcl
load_stage grid

# CUT ONE CELL OFF THE GROUND NET
# Global connections are made again by the check, so the rule for this cell's pin is taken away first.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VSS] ne "NULL"} { break }
}
clear_global_connect
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
[$inst findITerm VSS] disconnect
proc add_global_connection {args} {}
check_supply
