set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# banks
# A bank is the instance two levels above its SRAMs; its two SRAMs form a pair.
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set path [split [$inst getName] ./]
  dict lappend banks [join [lrange $path 0 end-2] .] $inst
}
dict for {bank pair} $banks {
  if {[llength $pair] != 2} { utl::error FLW 910 "bank $bank holds [llength $pair] SRAMs, not 2" }
}

# one row along the north edge
# Each pair is mirrored about its shared pin channel, and neighbouring banks
# stand back to back. The row bottom sits on a cell row and on the M4 track
# grid (2.16 um steps from the core bottom), so the SRAM pins meet M4 tracks.
set channel 2.16
set master [[lindex [dict values $banks] 0 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set row_width [expr {[dict size $banks] * (2 * $width + $channel)}]
if {$row_width > $core_right - $core_left} {
  utl::error FLW 911 "the SRAM row needs $row_width um, the core is [expr {$core_right - $core_left}] um wide"
}
set bottom [expr {$core_bottom + floor(($core_top - $height - $core_bottom) / 2.16) * 2.16}]
set x [expr {round(($core_left + $core_right - $row_width) / 2 / 0.054) * 0.054}]
set channels {}
foreach bank [lsort -dictionary [dict keys $banks]] {
  lassign [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [dict get $banks $bank]] west east
  place_macro -macro_name [$west getName] -location [list $x $bottom] -orientation MY -exact
  set x [expr {$x + $width}]
  lappend channels [list $x [expr {$x + $channel}]]
  set x [expr {$x + $channel}]
  place_macro -macro_name [$east getName] -location [list $x $bottom] -orientation R0 -exact
  set x [expr {$x + $width}]
}

# pin channels hold no cells, and global placement keeps off their mouths
# The wires of a bank's 278 SRAM pins fan out below its channel, where a full
# placement left a few gcells over capacity in the trial route.
set mouth 2.16
foreach span $channels {
  lassign $span left right
  odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round(($bottom + $height) * $dbu)}]
  set partial [odb::dbBlockage_create $block \
    [expr {round(($left - $mouth) * $dbu)}] [expr {round(($bottom - 2.5 * $mouth) * $dbu)}] \
    [expr {round(($right + $mouth) * $dbu)}] [expr {round($bottom * $dbu)}]]
  $partial setSoft
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
