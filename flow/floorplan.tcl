source [file dirname [info script]]/load.tcl

read_verilog $::env(NETLIST)
link_design $block_name

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN SWAP
# The kit's scan flops have no reset pins and SDFHx1 has only QN, so each plain flop keeps its polarity and the chains
# invert at every stage.
array set scan_master {}
foreach pair $::env(SCAN_SWAP) {
  lassign [split $pair :] plain scan
  set scan_master($plain) $scan
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  stop "no scan_en net in the netlist"
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(\w+?)(_ASAP7_75t_\w+)$} $master_name -> base suffix]} { continue }
  if {![info exists scan_master($base)]} { continue }
  set new_master [$db findMaster $scan_master($base)$suffix]
  if {$new_master eq "NULL"} {
    stop "no scan master for $master_name"
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [lsearch {POWER GROUND} [$iterm getSigType]] < 0} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
set remaining [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
puts "scan swap: $swapped flops, $remaining plain flops left"
if {$swapped == 0 || $remaining > 0} {
  stop "scan swap incomplete"
}

source [file dirname [info script]]/scan.tcl
stitch_chains name

# The constraints are read after the swap, because instances replaced under the timer lose the port delays read before.
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# OUTLINE
# The core is sized from the netlist after the swap, so the starting utilization counts the larger scan flops.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]

# The die is exactly twice as wide as it is high, and its height is a whole number of rows.
set margin $::env(CORE_MARGIN)
set step 0.27
set exact_height [expr {(-2 * $margin + sqrt(4 * $margin * $margin + 8 * $core_area)) / 4}]
set core_height [expr {$step * round($exact_height / $step)}]
set die_height [expr {$core_height + 2 * $margin}]

# From RTL freeze on, the outline is the frozen one, and the netlist only tells the starting utilization.
if {[info exists ::env(FROZEN_DIE_HEIGHT)] && $::env(FROZEN_DIE_HEIGHT) ne ""} {
  puts [format "netlist outline: die %.2f x %.2f um, frozen die %.2f x %.2f um" \
    [expr {2 * $die_height}] $die_height [expr {2 * $::env(FROZEN_DIE_HEIGHT)}] $::env(FROZEN_DIE_HEIGHT)]
  set die_height $::env(FROZEN_DIE_HEIGHT)
  set core_height [expr {$die_height - 2 * $margin}]
}
set die_width [expr {2 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "starting utilization %.2f %%" $utilization]

check_stage unplaced
save_stage floorplan
