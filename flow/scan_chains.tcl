if {[info exists ::env(SCAN_ODB)]} {
  set source $::env(SCAN_ODB)
  read_db $source
} else {
  set source $::env(SCAN_DEF)
  set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "fakeram_256x64"}]
  foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef $sram_master.lef] {
    read_lef $::env(PLATFORM_DIR)/lef/$lef
  }
  read_def $source
}
set block [ord::get_db_block]
set problems {}

proc scan_flop {inst} { string match SDF* [[$inst getMaster] getName] }
proc lockup_latch {inst} { regexp {^DLLx} [[$inst getMaster] getName] }

proc driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  return ""
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver $net] kind driver
    if {$kind eq ""} { return "" }
    if {$kind eq "port"} { return [$driver getName] }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Walks back from a scan input through buffers, inverters and lockup latches
# to the scan flop output or the port that feeds it. Returns the source, the
# inverters passed and the latches passed, or an error text.
proc scan_source {net} {
  set inverters 0
  set latches {}
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver $net] kind driver
    if {$kind eq ""} { return [list error "net [expr {$net eq {NULL} ? {(none)} : [$net getName]}] has no driver"] }
    if {$kind eq "port"} { return [list port [$driver getName] $inverters $latches] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[scan_flop $inst] && $pin eq "QN"} { return [list flop [$inst getName] $inverters $latches] }
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(CK)?INV} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inverters
    } elseif {[lockup_latch $inst]} {
      set latches [linsert $latches 0 $inst]
      set net [[$inst findITerm D] getNet]
    } else {
      return [list error "net [$net getName] is driven by [$inst getName] ($master) pin $pin"]
    }
  }
  return [list error "the path into net [$net getName] does not end"]
}

# links from each source to the scan flops that it feeds
set flops {}
set following [dict create]
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} continue
  lappend flops $inst
  set si [$inst findITerm SI]
  set found [scan_source [$si getNet]]
  if {[lindex $found 0] eq "error"} {
    lappend problems "SI of [$inst getName]: [lindex $found 1]"
    continue
  }
  lassign $found kind name inverters latches
  dict lappend following "$kind $name" [list $inst $inverters $latches]
}

# chains in shift order, from each scan_in port
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend chains $index }
}
set chains [lsort -integer $chains]
if {![llength $chains]} { lappend problems "the block has no scan_in port" }

set on_chain [dict create]
set lines {}
set lengths {}
set total_latches 0
foreach chain $chains {
  set link "port scan_in\[$chain\]"
  set elements {}
  set inversion 0
  set length 0
  set latch_count 0
  set previous_domain ""
  while {[dict exists $following $link]} {
    set next [dict get $following $link]
    if {[llength $next] != 1} {
      lappend problems "chain $chain forks after $link into [lmap item $next { [lindex $item 0] getName }]"
      break
    }
    lassign [lindex $next 0] flop inverters latches
    if {[dict exists $on_chain [$flop getName]]} {
      lappend problems "chain $chain runs into [$flop getName] a second time"
      break
    }
    dict set on_chain [$flop getName] $chain
    foreach latch $latches {
      set domain [clock_root [[$latch findITerm CLK] getNet]]
      lappend elements [list lockup [string map {\\ ""} [$latch getName]] [[$latch getMaster] getName] $domain $inversion]
      incr latch_count
    }
    set inversion [expr {($inversion + $inverters) % 2}]
    set domain [clock_root [[$flop findITerm CLK] getNet]]
    if {$domain ni {clk axi_clk}} { lappend problems "[$flop getName] is clocked from '$domain'" }
    if {$previous_domain ne "" && $domain ne $previous_domain && ![llength $latches]} {
      lappend problems "chain $chain passes from $previous_domain to $domain at [$flop getName] without a lockup latch"
    }
    set previous_domain $domain
    incr length
    lappend elements [list flop [string map {\\ ""} [$flop getName]] [[$flop getMaster] getName] $domain $inversion]
    set inversion [expr {1 - $inversion}]
    set link "flop [$flop getName]"
  }

  # the last flop drives scan_out through buffers only
  set port [$block findBTerm scan_out\[$chain\]]
  if {$port eq "NULL"} {
    lappend problems "chain $chain has no scan_out\[$chain\] port"
    set out_inversion $inversion
  } else {
    set found [scan_source [$port getNet]]
    if {[lindex $found 0] eq "error"} {
      lappend problems "chain $chain: scan_out\[$chain\]: [lindex $found 1]"
    } elseif {"[lindex $found 0] [lindex $found 1]" ne $link} {
      lappend problems "chain $chain ends at $link, but scan_out\[$chain\] is driven from [lrange $found 0 1]"
    } else {
      set inversion [expr {($inversion + [lindex $found 2]) % 2}]
      if {[llength [lindex $found 3]]} { lappend problems "chain $chain has a latch between its last flop and scan_out" }
    }
  }
  lappend lengths $length
  incr total_latches $latch_count

  lappend lines "" [format "chain %d scan_in\[%d\] scan_out\[%d\] length %d lockup_latches %d scan_out %s" \
    $chain $chain $chain $length $latch_count [expr {$inversion ? "inverted" : "true"}]]
  set position 0
  foreach element $elements {
    lassign $element kind name master domain polarity
    if {$kind eq "flop"} {
      incr position
      set after [expr {($inversion + $polarity) % 2}]
      lappend lines [format "  %4d %s %s %s %s" $position [expr {$polarity ? "-" : "+"}] [expr {$after ? "-" : "+"}] $domain $name]
    } else {
      lappend lines [format "  lockup %s %s %s" $domain $name $master]
    }
  }
}

set stray [expr {[llength $flops] - [dict size $on_chain]}]
if {$stray > 0} {
  set names {}
  foreach flop $flops {
    if {![dict exists $on_chain [$flop getName]]} { lappend names [$flop getName] }
    if {[llength $names] == 3} break
  }
  lappend problems "$stray of [llength $flops] scan flops lie on no chain, for example $names"
}

if {[llength $problems]} {
  foreach problem $problems { utl::warn FLW 981 $problem }
  utl::error FLW 982 "[llength $problems] scan chain faults in $source"
}

set stream [open $::env(SCAN_CHAINS) w]
puts $stream "# Scan chains of [$block getName] in shift order, written by flow/scan_chains.tcl"
puts $stream "# from $source."
puts $stream "# Shift: scan_en 1, clk and axi_clk in phase. Position 1 is the first flop"
puts $stream "# after scan_in and takes the bit at the first shift edge. The flops are"
puts $stream "# QN-only, so the bit inverts at every flop. The first sign gives the state"
puts $stream "# of the flop (D side) against the bit applied at scan_in, the second the"
puts $stream "# bit at scan_out against that state. A lockup latch adds no shift cycle."
puts $stream "# Columns: position, polarity from scan_in, polarity to scan_out, clock, instance."
puts $stream [format "chains %d flops %d lockup_latches %d length %d to %d" [llength $chains] \
  [llength $flops] $total_latches [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
puts $stream [join $lines "\n"]
close $stream
utl::info FLW 983 [format "%d chains of %d to %d flops, %d lockup latches, written to %s" [llength $chains] \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $total_latches $::env(SCAN_CHAINS)]
