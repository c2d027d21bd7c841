set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 16
set band [expr {round(2.16 * $dbu)}]

proc clock_root {net} {
  while {[$net getBTerms] eq ""} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock domain
# clk comes first and axi_clk follows, so at most one chain crosses between
# them.
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk axi_clk}} { utl::error FLW 930 "[$inst getName] is clocked from '$root'" }
  dict lappend domains $root $inst
}

# order by location
# Bands of eight rows are walked from the south, alternately east and west.
set order {}
foreach root {clk axi_clk} {
  if {![dict exists $domains $root]} continue
  set keyed {}
  foreach inst [dict get $domains $root] {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend order [lindex $item 2] }
}

# sixteen chains of equal length
set total [llength $order]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set at_launch [expr {[info exists ::env(SCAN_LOCKUP_AT_LAUNCH)] && $::env(SCAN_LOCKUP_AT_LAUNCH)}]
set start 0
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $chains}]
  set flops [lrange $order $start [expr {$end - 1}]]
  set start $end

  set port [$block findBTerm scan_in\[$chain\]]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $port connect $net
  }
  set previous ""
  foreach flop $flops {
    set root [clock_root [[$flop findITerm CLK] getNet]]
    if {$previous ne "" && $root ne [clock_root [[$previous findITerm CLK] getNet]]} {
      # The lockup latch is open while the launching clock is low, so the
      # capturing domain sees the bit half a cycle late whatever the skew.
      # It goes beside the capturing flop unless the settings place it on
      # the launching flop's clock leaf.
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain\_$lockups]
      $latch setLocation {*}[centre [expr {$at_launch ? $previous : $flop}]]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      # A netlist reader refuses a net named as a cell, so the output differs.
      set net [odb::dbNet_create $block scan_lockup_$chain\_$lockups\_q]
      [$latch findITerm Q] connect $net
      incr lockups
    }
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_[$flop getName]]
      [$flop findITerm QN] connect $net
    }
    set previous $flop
  }

  # The port was tied low; a buffer from the last flop drives it now.
  set port [$block findBTerm scan_out\[$chain\]]
  set out [$port getNet]
  foreach iterm [$out getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[llength [$driver getITerms]] && ![[$driver getMaster] isBlock]} {
      set used 0
      foreach other [$driver getITerms] { if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 } }
      if {!$used} { odb::dbInst_destroy $driver }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  $buffer setLocation {*}[centre $previous]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  utl::info FLW 931 "chain $chain: [llength $flops] flops"
}
utl::info FLW 932 "$total flops in $chains chains, $lockups lockup latches"
