source flow/clock_report.tcl
source flow/hold_repair.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set corners [lmap scene [sta::scenes] { $scene name }]
lassign $corners slow fast

# tree nets from a register's clock pin up to the port, leaf first
proc tree_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    if {[llength [$net getBTerms]]} break
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} break
    set input ""
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} { set input $candidate }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return $nets
}

proc sram_lead {registers clock_pin corner} {
  expr {[mean [arrivals $registers $corner]] - [clock_arrival $clock_pin $corner]}
}

# SRAM clocks on the register tree
# Each SRAM gets a buffer below its pin channel, fed from the tree net that
# clocks it ahead of its input registers by the lead asked for at both
# corners. The 42 um of wire up the channel to the clock pin takes the same
# time at both corners while the tree scales with the corner, so the fast
# corner's lead sets the tap and the slow corner's comes out above it.
# Where the clock pin lies high on the macro's side (SRAM_CLOCK_BUFFER
# beside), the buffer stands 3 um off the pin edge, level with the pin, so
# that the tree side drives the long climb instead of the buffer.
set beside [expr {[info exists ::env(SRAM_CLOCK_BUFFER)] && $::env(SRAM_CLOCK_BUFFER) eq "beside"}]
set lead_slow $::env(SRAM_CLOCK_LEAD_SLOW)
set lead_fast $::env(SRAM_CLOCK_LEAD_FAST)
set buffer_masters [lmap name {BUFx6f BUFx8 BUFx12f} { $db findMaster ${name}_ASAP7_75t_L }]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name pin_name
  set sram [$block findInst $name]
  set iterm [$sram findITerm $pin_name]
  set registers [sram_input_registers $name]

  set buffer [odb::dbInst_create $block [lindex $buffer_masters 0] sram_clock_buffer_$index]
  lassign [$iterm getAvgXY] ok x y
  if {$beside} {
    set box [$sram getBBox]
    set step [expr {round(3.0 * $dbu)}]
    set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $step - [[$buffer getMaster] getWidth] : [$box xMax] + $step}]
    $buffer setLocation $x $y
  } else {
    $buffer setLocation $x [expr {[[$sram getBBox] yMin] - round(3.0 * $dbu)}]
  }
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set clock_pin [get_pins [escape_name $name]/$pin_name]

  # the register nearest the mean arrival names the branch
  set centre [mean [arrivals $registers $slow]]
  set reference [lindex [lsort -real -index 0 [lmap pin $registers {
    list [expr {abs([clock_arrival $pin $slow] - $centre)}] $pin }]] 0 1]

  # Taps are tried from the root down, each with buffers of rising strength,
  # until no buffer clocks the SRAM early enough at the fast corner. Where
  # none does, the earliest is kept with a warning: the estimate has read
  # about 10 ps short of the routed lead at the fast corner.
  set best ""
  set earliest ""
  foreach tap [lreverse [tree_nets [$block findITerm [get_full_name $reference]]]] {
    if {[llength [$tap getBTerms]]} continue
    set reached 0
    foreach master $buffer_masters {
      $buffer swapMaster $master
      [$buffer findITerm A] connect $tap
      estimate_parasitics -placement
      set slow_lead [sram_lead $registers $clock_pin $slow]
      set fast_lead [sram_lead $registers $clock_pin $fast]
      utl::info FLW 961 [format "%s from %s by %s: lead %.1f ps %s, %.1f ps %s" \
        $name [$tap getName] [$master getName] $slow_lead $slow $fast_lead $fast]
      [$buffer findITerm A] disconnect
      if {$earliest eq "" || $fast_lead > [lindex $earliest 0]} { set earliest [list $fast_lead $tap $master] }
      if {$fast_lead < $lead_fast} continue
      set reached 1
      set gap [expr {abs($slow_lead - $lead_slow)}]
      if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $tap $master] }
      break
    }
    if {!$reached} break
  }
  if {$best eq ""} {
    utl::warn FLW 962 [format "%s is clocked %.1f ps ahead at %s, under %s ps" $name [lindex $earliest 0] $fast $lead_fast]
    set best $earliest
  }
  lassign $best gap tap master
  $buffer swapMaster $master
  [$buffer findITerm A] connect $tap
  set_dont_touch [get_cells sram_clock_buffer_$index]
  set_dont_touch [get_nets sram_clock_$index]
  incr index
}
estimate_parasitics -placement

# axi_clk against clk
# The paths between the clocks are timed at one clk period, so their
# registers must see both clocks together. Buffers at the root of axi_clk
# delay its whole tree until its crossing registers meet those of clk.
set clk_crossing [crossing_registers axi_clk clk]
set axi_crossing [crossing_registers clk axi_clk]
set gap [expr {-[axi_clk_lag $clk_crossing $axi_crossing $slow]}]
set step 15.0
set count 0
while {$gap > $step / 2} {
  set buffer [insert_buffer -net axi_clk -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name axi_clock_delay_$count -net_name axi_clock_delay_$count]
  set_dont_touch $buffer
  estimate_parasitics -placement
  set next [expr {-[axi_clk_lag $clk_crossing $axi_crossing $slow]}]
  set step [expr {max($gap - $next, 1.0)}]
  set gap $next
  incr count
}
utl::info FLW 963 [format "axi_clk delayed by %d buffers: clk arrives %.1f ps after it at %s, %.1f ps at %s" \
  $count $gap $slow [expr {-[axi_clk_lag $clk_crossing $axi_crossing $fast]}] $fast]

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_structure $::env(REPORTS_DIR)/4_clock_tree.rpt

# scan chains again, now in the order of the built tree
source flow/scan_reorder.tcl
estimate_parasitics -placement

# crossing hold at the sources, with the phase that the constraints allow
# between the clock ports
set crossing_delays [delay_crossing_sources $::env(CROSSING_HOLD_MARGIN) crossing_delay \
  {estimate_parasitics -placement}]
utl::info FLW 965 "$crossing_delays delay cells at the crossing sources"

# repair at both corners
proc hold_failures {corner} {
  with_output_to_variable text [list report_checks -path_delay min -scene $corner \
    -group_path_count 100000 -slack_max 0 -format end]
  regexp -all -line {\(VIOLATED\)$} $text
}
set before [dict create]
foreach corner $corners { dict set before $corner [hold_failures $corner] }
repair_timing_helper -setup
set cells [llength [$block getInsts]]
repair_timing_helper -hold
set hold_buffers [expr {[llength [$block getInsts]] - $cells}]

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set stream [open $::env(REPORTS_DIR)/4_cts_repair.rpt w]
foreach corner $corners {
  puts $stream "hold failures at $corner before repair: [dict get $before $corner], after: [hold_failures $corner]"
}
puts $stream "hold buffers: $hold_buffers"
foreach delay {max min} {
  foreach corner $corners {
    with_output_to_variable text [list report_checks -path_delay $delay -scene $corner -format slack_only]
    puts $stream "$delay $corner: [string trim $text]"
  }
}
close $stream
report_clock_structure $::env(REPORTS_DIR)/4_clock_tree_repaired.rpt
write_def $::env(RESULTS_DIR)/4_cts.def
