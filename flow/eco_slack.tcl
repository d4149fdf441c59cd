source [file dirname [info script]]/load.tcl

# FROZEN SLACK BY NET
# The setup slack at each cell output of the frozen layout, on its own extracted wires, written as one line a net. The
# ECO stage reads it to tell which frozen nets it must keep fast.
read_db $::env(BUILD_DIR)/final/$block_name.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
hook constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/final/$block_name.spef
}

set out [open $::env(ECO_FROZEN_SLACK).tmp w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} { continue }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack eq "" || $slack eq "INF"} { continue }
    puts $out "[$net getName] $slack"
    incr count
  }
}
close $out
if {$count == 0} { stop "no slack was read at any cell output" }
file rename -force $::env(ECO_FROZEN_SLACK).tmp $::env(ECO_FROZEN_SLACK)
puts "eco slack: $count nets"
