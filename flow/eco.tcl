source $::env(SCRIPTS_DIR)/util.tcl
source flow/clock_report.tcl
source flow/hold_repair.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source flow/padding.tcl
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set corners [lmap scene [sta::scenes] { $scene name }]

# The kit has one set of RC rules, so one extraction serves both corners.
foreach corner $corners { read_spef -corner $corner $::env(ECO_SPEF) }

set report [open $::env(REPORTS_DIR)/7_eco.rpt w]
timing_summary $report "before the ECO"

# cells as they stand, to find what the repair adds, resizes or moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# incremental work on the routed design
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# axi_clk against clk on the routed wires
# The tree's balance was set on estimated wires, which read the large clk
# tree longer than routing makes it. Delay buffers at the axi_clk port are
# taken out while that brings the crossing registers of both clocks closer
# at the slow corner.
set rerouted [dict create]
set slow [lindex $corners 0]
set clk_crossing [crossing_registers axi_clk clk]
set axi_crossing [crossing_registers clk axi_clk]
set first_gap [axi_clk_lag $clk_crossing $axi_crossing $slow]
set delays [get_cells -quiet axi_clock_delay_*]
if {[llength $delays]} { unset_dont_touch $delays }
set removed 0
while {1} {
  set gap [axi_clk_lag $clk_crossing $axi_crossing $slow]
  set port_net [[$block findBTerm axi_clk] getNet]
  set delay ""
  foreach iterm [$port_net getITerms] {
    if {[string match axi_clock_delay_* [[$iterm getInst] getName]]} { set delay [$iterm getInst] }
  }
  if {$delay eq ""} break
  set input [get_pins [escape_name [$delay getName]]/A]
  set output [get_pins [escape_name [$delay getName]]/Y]
  set step [expr {[clock_arrival $output $slow] - [clock_arrival $input $slow]}]
  if {abs($gap - $step) >= abs($gap)} break
  set out_net [[$delay findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $delay} continue
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $out_net
  dict set rerouted [$port_net getName] $port_net
  incr removed
}
set delays [get_cells -quiet axi_clock_delay_*]
if {[llength $delays]} { set_dont_touch $delays }
puts $report [format "\naxi_clk delay buffers taken out: %d; axi_clk crossing registers %.1f ps after clk's at %s before, %.1f after" \
  $removed $first_gap $slow [axi_clk_lag $clk_crossing $axi_crossing $slow]]

# setup, slew and load where they fail, then hold
repair_design
if {[failing max [lindex $corners 0] 0] || [failing max [lindex $corners 1] 0]} {
  repair_timing -setup -setup_margin 0
}
set crossing_delays [delay_crossing_sources $::env(CROSSING_HOLD_MARGIN) eco_crossing_delay {}]
puts $report "\ndelay cells at the crossing sources: $crossing_delays"
set hold_buffers [buffer_hold_endpoints $::env(HOLD_SLACK_MARGIN) eco_hold]
puts $report "\nhold buffers: $hold_buffers, endpoints still under the margin: [llength [hold_endpoints $::env(HOLD_SLACK_MARGIN)]]"

# Only the new and resized cells may move; the rest are locked for the
# legalization and released after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# nets whose pins were added, resized or moved are routed again
set changed 0
set nets $rerouted
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts $report "\ncells added, resized or moved: $changed, nets routed again: [dict size $nets]"

detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's
# patches.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
timing_summary $report "\nafter the ECO, extracted again"
foreach corner $corners {
  puts $report [format "  axi_clk crossing registers %.1f ps after clk's at %s" \
    [axi_clk_lag $clk_crossing $axi_crossing $corner] $corner]
}
close $report
