# CLOCK ROOTS
# A flop's domain is the clock port that its clock pin traces back to, through buffers and clock gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { stop "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The scan output port takes the last flop's output. Whatever drove it before (a tie cell in the RTL) is removed.
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { stop "no port $name" }
  set old [$bterm getNet]
  # A port already on this net is left alone, or the clean-up below would delete the chain's last net.
  if {$old eq $net} { return }
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach inst $drivers {
        if {[llength [$inst getITerms]] <= 3} { odb::dbInst_destroy $inst }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# CHAINS
# Flops are dealt to the chains of their domain in the given order, "name" or "location" (a snake over columns).
# A synchronizer's first stage never ends a chain, because capture there would read a metastable value.
proc stitch_chains {order} {
  set block [ord::get_db_block]
  set domains [dict create clk {} apb_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      stop "scan flop [$inst getName] is clocked from '$root'"
    }
    dict lappend domains $root $inst
  }
  set core_chains $::env(SCAN_CHAINS_CORE)
  set plan [list clk 0 $core_chains apb_clk $core_chains 1]
  foreach {domain first count} $plan {
    set flops [dict get $domains $domain]
    if {[llength $flops] == 0} { continue }
    if {$order eq "location"} {
      set keyed {}
      foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend keyed [list $inst $x $y]
      }
      set keyed [lsort -integer -index 1 $keyed]
      set per_chain [expr {int(ceil(double([llength $keyed]) / $count))}]
      set flops {}
      for {set chain 0} {$chain < $count} {incr chain} {
        set column [lrange $keyed [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set column [lsort -integer -index 2 $column]
        if {$chain % 2} { set column [lreverse $column] }
        foreach item $column { lappend flops [lindex $item 0] }
      }
    } else {
      set keyed {}
      foreach inst $flops { lappend keyed [list $inst [$inst getName]] }
      set flops {}
      foreach item [lsort -dictionary -index 1 $keyed] { lappend flops [lindex $item 0] }
    }
    set per_chain [expr {int(ceil(double([llength $flops]) / $count))}]
    for {set chain 0} {$chain < $count} {incr chain} {
      set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
      if {[llength $members] == 0} { stop "scan chain [expr {$first + $chain}] is empty" }
      set last [lindex $members end]
      if {[string match *first_stage* [$last getName]] && [llength $members] > 1} {
        for {set k [expr {[llength $members] - 2}]} {$k >= 0} {incr k -1} {
          if {![string match *first_stage* [[lindex $members $k] getName]]} { break }
        }
        if {$k < 0} { stop "scan chain [expr {$first + $chain}] holds only synchronizer stages" }
        set other [lindex $members $k]
        set members [lreplace $members $k $k $last]
        set members [lreplace $members end end $other]
      }
      set index [expr {$first + $chain}]
      set previous [port_net $block "scan_in\[$index\]"]
      foreach inst $members {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
          [$inst findITerm QN] connect $previous
        }
      }
      drive_port $block "scan_out\[$index\]" $previous
      puts "scan chain $index: $domain, [llength $members] flops"
    }
  }
}
