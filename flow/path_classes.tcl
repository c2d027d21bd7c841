foreach lib $::env(CLASS_LIBS) { read_liberty $lib }
read_db $::env(CLASS_ODB)
read_sdc $::env(CLASS_SDC)
source flow/rc.tcl
if {[info exists ::env(CLASS_SPEF)]} {
  read_spef $::env(CLASS_SPEF)
} else {
  estimate_parasitics -placement
}

# endpoint classes
# Setup endpoints within the margin are sorted by the first rule that their
# path meets: a crossing between the clocks, a port, an SRAM pin, then the
# register that it ends on. The target's gain and excess products are one
# class, and the two loops' and the pacing multiplies, split into halves with
# their sums, another.
set margin $::env(CLASS_MARGIN)
set rules {
  {forwarding select} {u_forward\.|_select_c}
  {reciprocal}        {recip_c[0-9]+\[|u_(fabric|host|pacing)_recip\.}
  {excess products}   {u_target\.}
  {multiplier halves} {u_(fabric|host)_update\.|u_pacing\.}
}

proc class_of {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {$start_clock ne "" && $end_clock ne "" &&
      [get_full_name $start_clock] ne [get_full_name $end_clock]} {
    return crossings
  }
  foreach pin [list $start $end] {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} { return I/O }
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [string match fakeram* [get_property $cell ref_name]]} { return {SRAM paths} }
  }
  set name [get_full_name $end]
  foreach {class pattern} $::rules {
    if {[regexp $pattern $name]} { return $class }
  }
  return other
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
set table [dict create]
foreach class {{multiplier halves} {excess products} {forwarding select} reciprocal {SRAM paths} I/O crossings other} {
  dict set table $class {}
}
set listing [open $::env(CLASS_REPORT).paths w]
foreach path $paths {
  set class [class_of $path]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  dict lappend table $class [list $slack $end]
  puts $listing [format "%8.1f  %-18s %s -> %s" $slack $class $start $end]
}
close $listing

set report [open $::env(CLASS_REPORT) w]
puts $report [format "setup endpoints with less than %.1f ps of slack, by class" $margin]
puts $report [format "%-20s %9s %9s %10s %11s  %s" class endpoints failing "worst ps" "total neg" "worst endpoint"]
foreach {class entries} $table {
  set sorted [lsort -real -index 0 $entries]
  set failing [lmap entry $sorted { if {[lindex $entry 0] < 0} { set entry } else { continue } }]
  set negative [expr {[llength $failing] ? [tcl::mathop::+ {*}[lmap entry $failing { lindex $entry 0 }]] : 0.0}]
  if {[llength $sorted]} {
    lassign [lindex $sorted 0] worst endpoint
    puts $report [format "%-20s %9d %9d %10.1f %11.1f  %s" $class [llength $sorted] [llength $failing] $worst $negative $endpoint]
  } else {
    puts $report [format "%-20s %9d %9d %10s %11s" $class 0 0 - -]
  }
}
close $report
utl::info FLW 960 "[llength $paths] endpoints classed in $::env(CLASS_REPORT)"

# Vt of the cones of given endpoints
# With CLASS_CONES naming a list of endpoint pins (such as those that failed
# on another layout), the cells of their fan-in cones on this layout are
# counted with the SLVT share among them.
if {[info exists ::env(CLASS_CONES)]} {
  set stream [open $::env(CLASS_CONES)]
  set names [split [string trim [read $stream]] \n]
  close $stream
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} { utl::error FLW 961 "endpoint $name is not on this layout" }
    lappend pins $pin
  }
  set cells [get_fanin -to $pins -flat -only_cells]
  set slvt [llength [lsearch -all -regexp [lmap cell $cells { get_property $cell ref_name }] {_SL$}]]
  set report [open $::env(CLASS_REPORT) a]
  puts $report [format "\nfan-in cones of the %d endpoints in %s: %d cells, %d SLVT (%.1f%%)" \
    [llength $pins] $::env(CLASS_CONES) [llength $cells] $slvt [expr {100.0 * $slvt / [llength $cells]}]]
  close $report
}
