source flow/clock_report.tcl
set block [ord::get_db_block]
set corners [lmap scene [sta::scenes] { $scene name }]

# The stock report reads the extracted SPEF once; each corner reads it here,
# which matches the sign-off timing at the fast corner.
foreach corner $corners { read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef }

set stream [open $::env(REPORTS_DIR)/6_timing.rpt w]
foreach delay {max min} {
  foreach corner $corners {
    with_output_to_variable text [list report_checks -path_delay $delay -scene $corner -format slack_only]
    puts $stream "$delay $corner\n[string trim $text]"
    with_output_to_variable text [list report_checks -path_delay $delay -scene $corner \
      -group_path_count 100000 -slack_max 0 -format end]
    set failing [regexp -all -inline -line {\s(-[\d.]+) \(VIOLATED\)$} $text]
    set total [tcl::mathop::+ 0.0 {*}[lmap {line slack} $failing { set slack }]]
    puts $stream [format "  failing endpoints %d, total negative slack %.1f" [expr {[llength $failing] / 2}] $total]
  }
}

# utilization as the floorplan defines it: standard cells without fill,
# decap and taps, over the core less the SRAMs
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts $stream [format "\ncells %d, SLVT %.1f%%, cell area %.1f um2, utilization %.1f%%" \
  $cells [expr {100.0 * $slvt / $cells}] $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $stream

report_clock_structure $::env(REPORTS_DIR)/6_clock_tree.rpt
