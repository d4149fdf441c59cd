source [file dirname [info script]]/load.tcl
load_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return $found
}

proc index_in {name word} {
  if {[regexp "${word}\\D{0,3}(\\d+)" $name -> index]} { return $index }
  return -1
}

proc snap {value step} {
  return [expr {$step * round($value / $step)}]
}

# TAG BANKS
# Each bank is two rows of four ways. Ways face each other in pairs across a channel, R0 with its pins on the west edge
# and MY with them on the east, and neighbouring pairs stand back to back. Bank 0 is flush with the west core edge and
# bank 1 with the east, one row on the bottom edge and one on the top, so that no short row is left beside them.
set tag_width [um [[[ord::get_db] findMaster $::env(TAG_MACRO)] getWidth]]
set tag_height [um [[[ord::get_db] findMaster $::env(TAG_MACRO)] getHeight]]
set channel $::env(TAG_CHANNEL)
set pair_width [expr {2 * $tag_width + $channel}]

set banks [dict create 0 {} 1 {}]
foreach inst [macros_of $::env(TAG_MACRO)] {
  set bank [index_in [$inst getName] bank]
  if {![dict exists $banks $bank]} {
    stop "tag macro [$inst getName] belongs to no bank"
  }
  dict lappend banks $bank [list $inst [index_in [$inst getName] way] [$inst getName]]
}
foreach bank {0 1} {
  set ways [lsort -dictionary -index 2 [lsort -integer -index 1 [dict get $banks $bank]]]
  if {[llength $ways] != 8} {
    stop "bank $bank has [llength $ways] tag macros, not 8"
  }
  if {$bank == 0} {
    set bank_left $core_left
  } else {
    set bank_left [expr {$core_right - 2 * $pair_width}]
  }
  for {set slot 0} {$slot < 8} {incr slot} {
    set inst [lindex $ways $slot 0]
    set column [expr {$slot % 4}]
    set row [expr {$slot / 4}]
    set pair [expr {$column / 2}]
    set x [expr {$bank_left + $pair * $pair_width}]
    if {$column % 2} {
      set x [expr {$x + $tag_width + $channel}]
      set orient R0
    } else {
      set orient MY
    }
    # The top row is flush to within one M4 track, so that its pins stay on the 0.048 um track grid.
    set y [expr {$row == 0 ? $core_bottom : floor(($core_top - $tag_height) / 0.048) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "bank %d way %d: %s at %.3f %.3f %s" $bank $slot [$inst getName] $x $y $orient]
  }
  for {set pair 0} {$pair < 2} {incr pair} {
    set left [expr {$bank_left + $pair * $pair_width + $tag_width}]
    lappend tag_channels [list $left $core_bottom [expr {$left + $channel}] $core_top]
  }
}

# MERGE ROW
# The five merge macros stand in one row at the centre of the core, in facing pairs with the last one facing east. Strips
# on both sides of the row are kept half empty for the late merge-logic change.
set merge_macros [macros_of $::env(MERGE_MACRO)]
if {[llength $merge_macros] != 5} {
  stop "[llength $merge_macros] merge macros, not 5"
}
set keyed {}
foreach inst $merge_macros { lappend keyed [list $inst [$inst getName]] }
set merge_macros {}
foreach item [lsort -dictionary -index 1 $keyed] { lappend merge_macros [lindex $item 0] }

set merge_width [um [[[ord::get_db] findMaster $::env(MERGE_MACRO)] getWidth]]
set merge_height [um [[[ord::get_db] findMaster $::env(MERGE_MACRO)] getHeight]]
set merge_channel $::env(MERGE_CHANNEL)
set row_width [expr {5 * $merge_width + 3 * $merge_channel}]
set row_left [snap [expr {($core_left + $core_right - $row_width) / 2}] 0.054]
set row_bottom [snap [expr {($core_top + $core_bottom - $merge_height) / 2}] 2.16]
set x $row_left
for {set slot 0} {$slot < 5} {incr slot} {
  set inst [lindex $merge_macros $slot]
  if {$slot % 2} {
    set orient R0
  } else {
    set orient MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "merge %d: %s at %.3f %.3f %s" $slot [$inst getName] $x $row_bottom $orient]
  set x [expr {$x + $merge_width}]
  if {$orient eq "MY"} {
    lappend merge_channels [list $x $row_bottom [expr {$x + $merge_channel}] [expr {$row_bottom + $merge_height}]]
    set x [expr {$x + $merge_channel}]
  }
}
set row_right $x

# KEEP-OUTS
# Rows are cut under and beside every macro. The channels carry the macros' pins, so the placer may fill them only
# partly and leaves room for the pin escapes.
cut_rows -halo_width_x [lindex $::env(MACRO_HALO) 0] -halo_width_y [lindex $::env(MACRO_HALO) 1]
foreach box [concat $tag_channels $merge_channels] {
  create_blockage -region $box -max_density $::env(CHANNEL_DENSITY)
}
set room $::env(MERGE_ROOM)
set room_bottom [expr {$row_bottom - [lindex $::env(MACRO_HALO) 1]}]
set room_top [expr {$row_bottom + $merge_height + [lindex $::env(MACRO_HALO) 1]}]
create_blockage -region [list [expr {$row_left - $room}] $room_bottom $row_left $room_top] -max_density $::env(MERGE_ROOM_DENSITY)
create_blockage -region [list [expr {$row_right - $merge_channel}] $room_bottom [expr {$row_right + $room}] $room_top] -max_density $::env(MERGE_ROOM_DENSITY)

puts "[check_macros] macros placed"
check_stage
save_stage macros
