define_corners slow fast
foreach lib $::env(HOLD_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(HOLD_FAST_LIBS) { read_liberty -corner fast $lib }
if {![file exists $::env(HOLD_ODB)]} { utl::error FLW 993 "no database $::env(HOLD_ODB)" }
read_db $::env(HOLD_ODB)
read_sdc $::env(HOLD_SDC)
source flow/rc.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(HOLD_SPEF) }
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# buffers that the hold repairs inserted, by stage
# The stock repair names its buffers hold<n> wherever it runs: after the tree,
# and in the hold check of each later setup repair. The project's repairs name
# theirs by stage.
set stages {
  stock        {^hold[0-9]+$}
  crossing     {^crossing_delay_}
  groute       {^grt_hold_}
  eco_crossing {^eco_crossing_delay_}
  eco          {^eco_hold_}
}
set buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {stage pattern} $stages {
    if {![regexp $pattern $name]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} { utl::error FLW 994 "$name is a $master, not a buffer" }
    lappend buffers [list $name $stage $master]
    break
  }
}
if {![llength $buffers]} { utl::error FLW 995 "no hold buffer in $::env(HOLD_ODB)" }

# path classes
# A buffer takes the class of the worst hold path through it at either corner,
# by the first rule that the path meets. Shift paths end at a scan input or a
# scan enable, at a lockup latch, or start at a scan port. Ports are taken
# before crossings, so a crossing is a path between registers of the two
# clocks. A clock gate's enable counts as a register input.
set classes {{scan shift} {SRAM input} {input port} crossing {other register paths}}
set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }

proc is_port {pin} {
  expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0}
}

proc class_of {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  if {[is_port $end]} { utl::error FLW 996 "hold path ends at the port [get_full_name $end]" }
  set end_cell [get_cells -of_objects $end]
  set end_master [get_property $end_cell ref_name]
  set end_pin [get_property $end lib_pin_name]
  if {$end_pin in {SI SE} || [string match scan_lockup_* [get_full_name $end_cell]]} { return {scan shift} }
  if {[is_port $start] && [regexp {^scan_(in\[\d+\]|en)$} $start_name]} { return {scan shift} }
  if {[string match fakeram* $end_master]} { return {SRAM input} }
  if {![dict exists $::registers [get_full_name $end_cell]] && ![string match ICG* $end_master]} {
    utl::error FLW 997 "hold path ends at [get_full_name $end] of a $end_master, not a register"
  }
  if {[is_port $start]} { return {input port} }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {$start_clock eq "" || $end_clock eq ""} {
    utl::error FLW 998 "hold path $start_name -> [get_full_name $end] has no clock at one end"
  }
  set clocks [lsort [list [get_full_name $start_clock] [get_full_name $end_clock]]]
  if {$clocks eq {axi_clk clk}} { return crossing }
  if {[lindex $clocks 0] ne [lindex $clocks 1]} {
    utl::error FLW 998 "hold path $start_name -> [get_full_name $end] between the clocks $clocks"
  }
  return {other register paths}
}

set counts [dict create]
set listing [open $::env(HOLD_REPORT).paths w]
foreach entry $buffers {
  lassign $entry name stage master
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  if {[llength $output] != 1} { utl::error FLW 999 "$name has [llength $output] outputs" }
  set paths [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} { utl::error FLW 966 "no timed hold path through $name" }
  set path [lindex $paths 0]
  set class [class_of $path]
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} { utl::error FLW 967 "$name: no threshold in $master" }
  dict incr counts [list $class $stage $vt]
  puts $listing [format "%-24s %-20s %-22s %-20s %8.1f  %s -> %s" $name $stage $master $class \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $listing

proc total {counts args} {
  set sum 0
  dict for {key count} $counts {
    set match 1
    foreach {index value} $args { if {[lindex $key $index] ne $value} { set match 0 } }
    if {$match} { incr sum $count }
  }
  return $sum
}

set stage_names [dict keys $stages]
set report [open $::env(HOLD_REPORT) w]
puts $report "hold buffers of $::env(HOLD_ODB) by the worst hold path through each"
puts $report "columns: the stock repair, the crossing sources after the tree, global route, the crossing sources in the ECO, the ECO"
puts $report [format "%-22s %s %7s %6s %6s" class [join [lmap stage $stage_names { format %12s $stage }]] total LVT SLVT]
foreach class $classes {
  puts $report [format "%-22s %s %7d %6d %6d" $class \
    [join [lmap stage $stage_names { format %12d [total $counts 0 $class 1 $stage] }]] \
    [total $counts 0 $class] [total $counts 0 $class 2 L] [total $counts 0 $class 2 SL]]
}
puts $report [format "%-22s %s %7d %6d %6d" total \
  [join [lmap stage $stage_names { format %12d [total $counts 1 $stage] }]] \
  [llength $buffers] [total $counts 2 L] [total $counts 2 SL]]
puts $report "RVT buffers: [total $counts 2 R]"
close $report

utl::info FLW 968 "[llength $buffers] hold buffers classed in $::env(HOLD_REPORT)"
