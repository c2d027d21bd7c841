source flow/clock_report.tcl
source flow/hold_repair.tcl
set corners [lmap scene [sta::scenes] { $scene name }]

# The stock repair of this stage is skipped, because its hold repair pads
# many endpoints that meet the margin. On the global-route wires, slew and
# load are repaired, setup where it fails, and each hold endpoint under the
# margin gets a buffer in front of its pin.
set report [open $::env(REPORTS_DIR)/5_grt_repair.rpt w]
timing_summary $report "before the repair, global-route wires"

global_route -start_incremental
repair_design_helper
foreach corner $corners {
  if {[failing max $corner 0]} {
    repair_timing -setup -setup_margin 0
    break
  }
}
set hold_buffers [buffer_hold_endpoints $::env(HOLD_SLACK_MARGIN) grt_hold]
foreach corner $corners {
  if {[failing max $corner 0]} {
    repair_timing -setup -setup_margin 0
    break
  }
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

puts $report "\nhold buffers: $hold_buffers, endpoints still under the margin: [llength [hold_endpoints $::env(HOLD_SLACK_MARGIN)]]\n"
timing_summary $report "after the repair, global-route wires"
close $report

# the guides again, since the flow wrote them before this step
write_guides $::env(RESULTS_DIR)/route.guide
