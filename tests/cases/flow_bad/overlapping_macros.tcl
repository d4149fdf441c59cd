source $::env(ROOT)/flow/load.tcl
load_stage macros

# MOVE ONE WAY ONTO ITS NEIGHBOUR
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
lassign [[lindex $macros 1] getLocation] x y
set moved [lindex $macros 0]
$moved setPlacementStatus PLACED
$moved setLocation $x $y
$moved setPlacementStatus FIRM
check_macros
