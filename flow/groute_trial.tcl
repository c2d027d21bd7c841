read_db $::env(RESULTS_DIR)/3_place.odb
source flow/rc.tcl

# The trial proves that the SRAM pins escape through their channels and that
# the north pins and long wires cross the SRAM row, before the floorplan is
# kept. It routes the placed design as it stands, clock nets included, with
# the capacity margin of the later flow.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
set report $::env(REPORTS_DIR)/groute_trial_congestion.rpt
file delete $report
global_route -verbose -allow_congestion -critical_nets_percentage 0 -congestion_iterations 50 \
  -congestion_report_file $report -guide_file $::env(RESULTS_DIR)/groute_trial.guide
write_def $::env(RESULTS_DIR)/groute_trial.def

# overflow anywhere fails the trial; the report, written only when there is
# any, marks each gcell over capacity
set overflow 0
if {[file exists $report]} {
  set file [open $report]
  set overflow [regexp -all -line {^violation type} [read $file]]
  close $file
}
if {$overflow} { utl::error FLW 950 "$overflow gcells over capacity, listed in $report" }
utl::info FLW 951 "no gcell over capacity"
