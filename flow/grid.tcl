source [file dirname [info script]]/load.tcl
load_stage pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [lindex $::env(MACRO_HALO) 0] -halo_width_y [lindex $::env(MACRO_HALO) 1]

# SUPPLY GRID
# M1 and M2 rails, wide M9 stripes that give the block its supply pins, and via stacks from the rails and from the
# macros' M4 pins straight up to M9. Every M9 stripe is centred between two reserved M7 tracks and its stacks are one
# cut wide, so that no M7 pad touches a reserved track. M8 carries only the stacks' pads: M8 runs along the rails, so a
# strap of one net lay over the other net's stacks, and the first routed layout had 7,315 shorts and 11,962 cut faults
# on M8 and V8 where the two crossed.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set reserved_layer [$tech findLayer $::env(RESERVED_LAYER)]
set track_grid [$block findTrackGrid $reserved_layer]
set half_width [expr {[$reserved_layer getWidth] / 2}]
set first [lindex [$track_grid getGridX] 0]
set pitch [expr {$::env(RESERVED_EVERY) * [$reserved_layer getPitchX]}]
set first_reserved [um $first]
set reserved_pitch [um $pitch]

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set stripe_centre [expr {$first_reserved + $reserved_pitch / 2}]
while {$stripe_centre < $core_left + $::env(M9_WIDTH) / 2} {
  set stripe_centre [expr {$stripe_centre + $reserved_pitch}]
}
set m9_offset [expr {$stripe_centre - $::env(M9_WIDTH) / 2 - $core_left}]

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $::env(M9_WIDTH) -pitch $::env(GRID_PITCH) -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

define_pdn_grid -name macros -macro -default -halo {0 0}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 1

pdngen

# RESERVED M7 TRACKS
# Every third M7 track belongs to the top level's crossbar buses, and each is blocked over the whole die. The blockages
# are made after the grid, because the grid builder drops the macros' via stacks where they stand.
set reserved 0
set track 0
foreach x [$track_grid getGridX] {
  if {$track % $::env(RESERVED_EVERY) == 0} {
    odb::dbObstruction_create $block $reserved_layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved
  }
  incr track
}
puts [format "reserved %d %s tracks, first at %.3f um, every %.3f um" $reserved $::env(RESERVED_LAYER) $first_reserved $reserved_pitch]

# Supply shapes on the reserved layer that touch a reserved track, by box.
proc reserved_track_shapes {layer first pitch half_width} {
  set block [ord::get_db_block]
  set found {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
        foreach shape $shapes {
          if {[$shape getTechLayer] ne $layer} { continue }
          set next [expr {int(ceil(double([$shape xMin] - $half_width - $first) / $pitch))}]
          if {$first + $next * $pitch - $half_width < [$shape xMax]} {
            lappend found $box
            break
          }
        }
      }
    }
  }
  return $found
}

# A few stacks on the macros' pins are shifted by one M7 track onto a reserved one. Their M7 pads and the cuts above and
# below are removed, and the stacks beside them carry the current.
set misplaced [reserved_track_shapes $reserved_layer $first $pitch $half_width]
foreach box $misplaced {
  odb::dbSBox_destroy $box
}
puts "[llength $misplaced] supply shapes removed from reserved tracks"

set left [llength [reserved_track_shapes $reserved_layer $first $pitch $half_width]]
if {$left > 0} {
  stop "$left supply shapes on reserved $::env(RESERVED_LAYER) tracks"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

check_stage
save_stage grid
