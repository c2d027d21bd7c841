# A hold buffer of a final layout is made to drive the output port rate_valid
# alone, a path that no hold class takes, so that flow/hold_classes.tcl must
# stop on it.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set buffer ""
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { set buffer $inst; break }
}
if {$buffer eq ""} { error "no hold buffer in $::env(IN_ODB)" }

set output [$buffer findITerm Y]
$output disconnect
set net [odb::dbNet_create $block hold_case_port]
$output connect $net
set port [$block findBTerm rate_valid]
$port disconnect
$port connect $net
puts "[$buffer getName] drives rate_valid alone"
write_db $::env(OUT_ODB)
