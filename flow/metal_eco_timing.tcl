source $::env(SCRIPTS_DIR)/util.tcl
source flow/clock_report.tcl
source flow/hold_repair.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corners [lmap scene [sta::scenes] { $scene name }]
set report [open $::env(REPORTS_DIR)/7_3_timing.rpt w]

# the patched layout, extracted
read_db $::env(RESULTS_DIR)/7_2_route.odb
read_sdc $::env(ECO_SOURCE)/6_1_fill.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
timing_summary $report "the patched layout, extracted"

# the paths through the patch cells
set patch_pins [get_pins -quiet -of_objects [get_cells -quiet spare_g*] -filter "direction == output"]
foreach delay {max min} {
  foreach corner $corners {
    with_output_to_variable text [list report_checks -path_delay $delay -scene $corner -through $patch_pins \
      -group_path_count 5 -format end]
    puts $report "\n$delay $corner, through the patch:\n[string trim $text]"
  }
}
close $report

# Setup and hold must hold without repair: a repair here may use spare
# cells and wiring only, and none was needed for this patch.
foreach corner $corners {
  if {[failing max $corner 0] || [failing min $corner 0]} {
    utl::error FLW 982 "the patched layout misses timing at $corner: see 7_3_timing.rpt"
  }
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
