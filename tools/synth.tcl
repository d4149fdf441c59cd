# Arguments: output folder, top, constraints, then the RTL files in order. SYNTH_LIBS lists the Liberty files.
lassign $argv out_dir top sdc
set rtl_files [lrange $argv 3 end]
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
set platform [file dirname [file dirname [file dirname [lindex $::env(SYNTH_LIBS) 0]]]]
read_liberty {*}$::env(SYNTH_LIBS)
read_lef $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x34.lef $platform/lef/fakeregfile_64x64.lef

# CELLS
# DFFHQx4 has no scan twin. Scan cells and clock gates come only from the scan swap and the RTL wrappers.
set barred {*DFFHQx4_* *DFFLQx4_* *DFFLQN* *SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use $barred

# DESIGN RULES
# Registers keep the polarity and the names of the RTL, so that the equivalence check pairs them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The report of cells by unit keeps each module as a group of cells, optimized across its borders as the flat run is.
if {[info exists ::env(SYNTH_BY_UNIT)]} {
  set_keep_hierarchy -all -across
}
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
if {[info exists ::env(SYNTH_BY_UNIT)]} {
  report_cell_usage > $out_dir/cells_by_module.txt
}
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/$top.v

# CELL COUNT
# Buffers and ties are left out of the logic count, as sign-off counts it. The SLVT share is over all kit cells.
set counts [dict create cells 0 macros 0 buffers 0 ties 0 registers 0 slvt_cells 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  if {[string match *_ASAP7_75t_SL $master]} { dict incr counts slvt_cells }
  if {[regexp {^(BUF|HB)} $master]} {
    dict incr counts buffers
  } elseif {[regexp {^TIE} $master]} {
    dict incr counts ties
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    dict incr counts registers
  }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set share [format %.1f [expr {100.0 * [dict get $counts slvt_cells] / max(1, [dict get $counts cells])}]]
set report [open $out_dir/cell_count.txt w]
foreach key {cells buffers ties registers macros slvt_cells} {
  puts $report "$key [dict get $counts $key]"
}
puts $report "logic_cells $logic"
puts $report "slvt_share_pct $share"
close $report
