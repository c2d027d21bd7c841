set block [ord::get_db_block]
set db [ord::get_db]
set chains 16

# Arrivals are read at the fast corner, where the shift paths are closest to
# failing hold.
set corner [lindex [lmap scene [sta::scenes] { $scene name }] end]

# Scan flops in the order of the clock tree, depth first from the port,
# as groups of flops on one net. Neighbours on a leaf net share the whole
# tree above their clock pins, so the derate of the fast corner leaves their
# shift path alone. The branches of a net start from the latest and go on to
# the nearest, so the chain leaves a leaf net for one close by and stays
# within the smallest branch that it can.
proc group_centre {group} {
  set xs [lmap item $group { [[lindex $item 1] getBBox] xMin }]
  set ys [lmap item $group { [[lindex $item 1] getBBox] yMin }]
  list [mean $xs] [mean $ys]
}

proc group_distance {first second} {
  lassign [group_centre $first] a c
  lassign [group_centre $second] b d
  expr {abs($a - $b) + abs($c - $d)}
}

proc tree_groups {net corner} {
  set group {}
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set time [clock_arrival [get_pins [escape_name [$inst getName]]/CLK] $corner]
      if {$time eq ""} { utl::error FLW 945 "no clock arrival at [$inst getName]/CLK" }
      lappend group [list $time $inst]
      continue
    }
    if {![regexp {^(BUF|HB|INV|ICG)} $master]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set branch [tree_groups [$output getNet] $corner]
      if {[llength $branch]} { lappend items [list [dict get $branch time] [dict get $branch groups]] }
    }
  }
  if {[llength $group]} {
    lappend items [list [mean [lmap item $group { lindex $item 0 }]] [list [lsort -real -decreasing -index 0 $group]]]
  }
  set groups {}
  set rest [lsort -real -decreasing -index 0 $items]
  set at ""
  while {[llength $rest]} {
    set index 0
    if {$at ne ""} {
      set distances [lmap item $rest { group_distance $at [lindex $item 1 0] }]
      set index [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    }
    set item [lindex $rest $index]
    set rest [lreplace $rest $index $index]
    lappend groups {*}[lindex $item 1]
    set at [lindex $item 1 end]
  }
  if {![llength $groups]} { return {} }
  set times {}
  foreach group $groups { lappend times {*}[lmap item $group { lindex $item 0 }] }
  dict create time [mean $times] groups $groups
}

# the flop or latch that feeds a scan input, through buffers
proc scan_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { return $driver }
    set iterm [$driver findITerm A]
  }
}

proc manhattan {first second} {
  set a [[$first getBBox] xMin]
  set b [[$second getBBox] xMin]
  set c [[$first getBBox] yMin]
  set d [[$second getBBox] yMin]
  expr {abs($a - $b) + abs($c - $d)}
}

# The shortest path found through a group from a given cell: nearest first,
# then reversed stretches while that shortens it.
proc short_path {start flops} {
  set path {}
  set rest $flops
  set at $start
  while {[llength $rest]} {
    set index 0
    if {$at ne ""} {
      set distances [lmap flop $rest { manhattan $at $flop }]
      set index [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    }
    set at [lindex $rest $index]
    set rest [lreplace $rest $index $index]
    lappend path $at
  }
  if {$start eq ""} { return $path }
  set count [llength $path]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 1} {incr i} {
      set before [expr {$i ? [lindex $path [expr {$i - 1}]] : $start}]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set first [lindex $path $i]
        set last [lindex $path $j]
        set gain [expr {[manhattan $before $first] - [manhattan $before $last]}]
        if {$j < $count - 1} {
          set after [lindex $path [expr {$j + 1}]]
          set gain [expr {$gain + [manhattan $last $after] - [manhattan $first $after]}]
        }
        if {$gain > 0} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set improved 1
        }
      }
    }
  }
  return $path
}

# chain ends: the net into the first SI, the cell that feeds scan_out
# Buffers that placement put on the scan ports stay where they are.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} { utl::error FLW 940 "[$net getName] feeds [llength $loads] pins on the way from scan_in\[$chain\]" }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] eq "SI"} break
    set net [[[$load getInst] findITerm Y] getNet]
  }
  lappend heads $net

  set net [[$block findBTerm scan_out\[$chain\]] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { utl::error FLW 940 "[$net getName] has no driver on the way to scan_out\[$chain\]" }
    set cell [$driver getInst]
    set input [[$cell findITerm A] getNet]
    set source ""
    foreach iterm [$input getITerms] { if {[$iterm isOutputSignal]} { set source [$iterm getInst] } }
    if {[string match SDF* [[$source getMaster] getName]]} break

    # A buffer whose output also feeds logic belongs to that logic, so the
    # scan-out path ends below it.
    set loads [lmap iterm [$input getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1 || [llength [$input getBTerms]]} break
    set net $input
  }
  lappend tails $cell
}

# every pin outside the scan links, to prove afterwards that only those moved
proc pin_nets {block skip} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set key "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $skip $key]} continue
      set net [$iterm getNet]
      dict set nets $key [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $nets
}
set scan_pins [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_pins "[$inst getName]/SI" 1
    dict set scan_pins "[$inst getName]/QN" 1
  }
}
foreach tail $tails { dict set scan_pins "[$tail getName]/A" 1 }
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  foreach pin {D CLK Q} { dict set scan_pins "[$inst getName]/$pin" 1 }
}
set nets_before [pin_nets $block $scan_pins]

# scan wire of the stitch
set old_length 0
foreach flop $flops {
  set source [scan_source [$flop findITerm SI]]
  if {$source ne ""} { set old_length [expr {$old_length + [manhattan $source $flop]}] }
}

# the stitch's links are taken apart
set loose {}
foreach iterm [concat [lmap flop $flops { $flop findITerm SI }] [lmap tail $tails { $tail findITerm A }]] {
  lappend loose [[$iterm getNet] getName]
  $iterm disconnect
}
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  set net [[$inst findITerm Q] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}

# new order, cut into sixteen chains of equal length
# Within a group the arrivals differ by the leaf wire alone, so the flops
# are ordered for a short scan wire.
set order {}
set domain [dict create]
set previous ""
foreach port {clk axi_clk} {
  foreach group [dict get [tree_groups [[$block findBTerm $port] getNet] $corner] groups] {
    foreach flop [short_path $previous [lmap item $group { lindex $item 1 }]] {
      lappend order $flop
      dict set domain $flop $port
      set previous $flop
    }
  }
}
if {[llength $order] != [llength $flops]} {
  utl::error FLW 941 "the clock trees reach [llength $order] of [llength $flops] scan flops"
}
set clock_net [dict create]
foreach flop $order { dict set clock_net $flop [[$flop findITerm CLK] getNet] }

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/4_scan_chains.txt w]
puts $report "# scan chains after the clock tree, written by flow/scan_reorder.tcl"
puts $report "# Each flop shifts from SI to QN, so every flop inverts; a lockup latch passes its bit unchanged."
set total [llength $order]
set start 0
set lockups 0
set new_length 0
set shared 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $chains}]
  set members [lrange $order $start [expr {$end - 1}]]
  set start $end
  set lines {}
  set net [lindex $heads $chain]
  set previous ""
  foreach flop $members {
    if {$previous ne ""} {
      set new_length [expr {$new_length + [manhattan $previous $flop]}]
      if {[dict get $clock_net $previous] eq [dict get $clock_net $flop]} { incr shared }
    }
    if {$previous ne "" && [dict get $domain $flop] ne [dict get $domain $previous]} {
      # The lockup latch is open while the launching clock is low, so the
      # capturing domain sees the bit half a cycle late whatever the skew.
      set name scan_lockup_$chain\_$lockups
      set latch [odb::dbInst_create $block $lockup_master $name]
      set box [$flop getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [dict get $clock_net $previous]
      set net [odb::dbNet_create $block $name\_q]
      [$latch findITerm Q] connect $net
      lappend lines "  lockup $name D Q"
      incr lockups
    }
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_[$flop getName]]
      [$flop findITerm QN] connect $net
    }
    lappend lines "  flop [string map {\\ {}} [$flop getName]] SI QN"
    set previous $flop
  }
  set tail [lindex $tails $chain]
  [$tail findITerm A] connect $net
  set box [$previous getBBox]
  $tail setLocation [$box xMin] [$box yMin]

  puts $report "\nchain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $members] lockup_latches [llength [lsearch -all $lines "  lockup *"]]"
  puts $report [join $lines \n]
  utl::info FLW 942 "chain $chain: [llength $members] flops"
}
close $report

# buffers of the old links that now drive nothing
set removed 0
foreach name $loose {
  set net [$block findNet $name]
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}

# Cells removed above drop out of the comparison, and every other pin must
# sit on the net it had.
set nets_after [pin_nets $block $scan_pins]
set moved 0
dict for {key net} $nets_after {
  if {[dict exists $nets_before $key] && [dict get $nets_before $key] ne $net} {
    utl::warn FLW 945 "$key moved from [dict get $nets_before $key] to $net"
    incr moved
  }
}
if {$moved} { utl::error FLW 946 "the restitch moved $moved pins outside the scan links" }

# A chain's tail may feed nothing but the path to its scan_out port.
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[[lindex $tails $chain] findITerm Y] getNet]
  while {![llength [$net getBTerms]]} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} {
      utl::error FLW 947 "the tail of chain $chain feeds [llength $loads] pins on [$net getName], not only scan_out\[$chain\]"
    }
    set net [[[lindex $loads 0] getInst] findITerm Y]
    if {$net eq "NULL"} { utl::error FLW 947 "the tail of chain $chain does not reach scan_out\[$chain\]" }
    set net [$net getNet]
  }
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] || [[lindex [$net getBTerms] 0] getName] ne "scan_out\[$chain\]"} {
    utl::error FLW 947 "the tail of chain $chain feeds [$net getName], not only scan_out\[$chain\]"
  }
}

set dbu [$block getDbUnitsPerMicron]
utl::info FLW 943 [format "%d flops in %d chains, %d lockup latches, %d of %d shift paths within one leaf net" \
  $total $chains $lockups $shared [expr {$total - $chains}]]
utl::info FLW 944 [format "scan wire between neighbours %.0f um, %.0f um as stitched; %d buffers left without loads removed" \
  [expr {double($new_length) / $dbu}] [expr {double($old_length) / $dbu}] $removed]
