foreach lib $::env(BANK_LIBS) { read_liberty $lib }
read_db $::env(BANK_ODB)
read_sdc $::env(BANK_SDC)
source flow/rc.tcl
estimate_parasitics -placement

# worst setup slack of each bank's read data, from the SRAM outputs to the
# bank's capture registers and from these on to the loop, and of its
# write-back from registers into the SRAM inputs
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set path [split [$inst getName] ./]
  dict lappend banks [join [lrange $path 0 end-2] .] [$inst getName]
}
set per_bank [expr {[info exists ::env(SRAMS_PER_BANK)] ? $::env(SRAMS_PER_BANK) : 2}]
dict for {bank srams} $banks {
  if {[llength $srams] != $per_bank} { utl::error FLW 992 "bank $bank holds [llength $srams] SRAMs, not $per_bank" }
}
proc worst {paths} {
  if {![llength $paths]} { return [list "" none] }
  set path [lindex $paths 0]
  list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
}
puts [format "%-18s %8s %8s %8s  %s" bank "read ps" "on ps" "write ps" "worst write-back endpoint"]
foreach bank [lsort -dictionary [dict keys $banks]] {
  set srams [get_cells [dict get $banks $bank]]
  set outputs [get_pins -of_objects $srams -filter "direction == output"]
  set inputs [get_pins -of_objects $srams -filter "direction == input"]
  set captures [get_cells -quiet "[string map {\\ {}} $bank].capture_*"]
  lassign [worst [find_timing_paths -from $outputs -sort_by_slack]] read
  lassign [worst [find_timing_paths -from $captures -sort_by_slack]] onward
  lassign [worst [find_timing_paths -from [all_registers] -to $inputs -sort_by_slack]] write endpoint
  puts [format "%-18s %8s %8s %8s  %s" [string map {\\ {}} $bank] $read $onward $write $endpoint]
}
