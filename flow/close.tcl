source [file dirname [info script]]/load.tcl
load_stage route propagated
set_thread_count $::env(ROUTE_THREADS)

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# MERGE KEY GATES
# The enables of the merge-key clock gates start at the B2 registers, about 200 ps later in the tree than the gates,
# and stay the latest paths of the block after the routed repair. Each gate takes the SLVT cell of its size, whose
# enable setup at the slow corner is about 8 ps shorter. The cells share their footprint and pins, so no wire moves.
set gate_pattern u_merge.g_key*u_key_gate.u_icg
set gate_count 64
set gate_flavour SL
set swapped 0
foreach inst [$block getInsts] {
  if {![string match $gate_pattern [$inst getName]]} { continue }
  if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> size]} { continue }
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$gate_flavour]
  if {$master eq "NULL"} {
    stop "no cell ${size}_ASAP7_75t_$gate_flavour for the merge key gates"
  }
  $inst swapMaster $master
  incr swapped
}
puts "close: $swapped merge key gates on cells of flavour $gate_flavour"
if {$swapped != $gate_count} {
  stop "close: $swapped gates match $gate_pattern, not $gate_count"
}

# REPAIR ON EXTRACTED WIRES
# A second routed repair starts from the faster gates.
hook routed
hook route_check

# MARKERS LEFT
source [file dirname [info script]]/markers.tcl
set round 0
set markers [count_markers $results/markers_0.rpt]
puts "close: $markers markers after the repair"
while {$markers > 0 && $round < $::env(ROUTE_MARKER_ROUNDS)} {
  incr round
  set rerouted [reroute_markers $results/markers_[expr {$round - 1}].rpt $round $::env(ROUTE_RIP_MARGIN) $results/route_drc_$round.rpt]
  set markers [count_markers $results/markers_$round.rpt $results/route_drc_$round.rpt]
  puts "close: round $round, [llength $rerouted] nets routed again, $markers markers left"
}
hook route_check

check_stage
save_stage close
