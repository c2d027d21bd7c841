# the flow stops on an unconstrained endpoint, an illegal placement or an
# unconnected supply
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $::env(REPORTS_DIR)/3_check_setup.rpt
set report [open $::env(REPORTS_DIR)/3_check_setup.rpt]
set findings [string trim [read $report]]
close $report
if {$findings ne ""} { utl::error FLW 940 "constraints leave gaps:\n$findings" }

set faults [string trim [check_placement -verbose]]
if {$faults ni {"" 0}} { utl::error FLW 941 "placement is not legal: $faults" }
foreach net {VDD VSS} { check_power_grid -net $net }

# views of the placed design
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(RESULTS_DIR)/3_place.v

# placed timing by clock
proc slacks {file pattern} {
  set stream [open $file]
  set found [regexp -all -inline -line "\\s($pattern) \\((?:VIOLATED|MET)\\)\$" [read $stream]]
  close $stream
  return [lmap {line slack} $found { set slack }]
}
set summary [open $::env(REPORTS_DIR)/3_place_clocks.rpt w]
foreach clock {clk axi_clk} {
  set worst_file $::env(REPORTS_DIR)/3_place_$clock.rpt
  set failing_file $::env(REPORTS_DIR)/3_place_${clock}_failing.rpt
  report_checks -path_delay max -path_group $clock -group_path_count 20 -format end > $worst_file
  report_checks -path_delay max -path_group $clock -group_path_count 100000 -slack_max 0 -format end > $failing_file
  set worst [slacks $worst_file {-?[\d.]+}]
  set failing [slacks $failing_file {-[\d.]+}]
  set total [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
  puts $summary "$clock worst slack [tcl::mathfunc::min {*}$worst] tns $total failing [llength $failing]"
}
close $summary
