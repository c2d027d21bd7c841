source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/metal_eco_edit.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]

# every cell as it stands, fill and spares included
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set before [cell_places $block]

# the patch's edits, then the touched nets routed again
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set stream [open $::env(ECO_EDITS)]
foreach line [split [read $stream] \n] {
  if {[string trim $line] ne ""} { eco_edit {*}$line }
}
close $stream
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_2_route_drc.rpt -verbose 1

# Only metal may change: no cell is added, removed, resized or moved.
set after [cell_places $block]
set changed {}
dict for {name place} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $place} { lappend changed $name }
}
dict for {name place} $after {
  if {![dict exists $before $name]} { lappend changed $name }
}
if {[llength $changed]} {
  utl::error FLW 980 "[llength $changed] cells differ from the routed layout, such as [lrange $changed 0 4]"
}
set report [open $::env(REPORTS_DIR)/7_2_route.rpt w]
puts $report "nets routed again: [dict size $::eco_touched]"
foreach name [lsort [dict keys $::eco_touched]] { puts $report "  $name" }
close $report
write_db $::env(RESULTS_DIR)/7_2_route.odb
utl::info FLW 981 "[dict size $::eco_touched] nets routed again, no cell changed"
