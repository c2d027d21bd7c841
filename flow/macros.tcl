set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# banks
# A bank is the instance two levels above its SRAMs; its two SRAMs form a
# pair, unless SRAMS_PER_BANK gives one SRAM a bank.
set per_bank [expr {[info exists ::env(SRAMS_PER_BANK)] ? $::env(SRAMS_PER_BANK) : 2}]
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set path [split [$inst getName] ./]
  dict lappend banks [join [lrange $path 0 end-2] .] $inst
}
dict for {bank pair} $banks {
  if {[llength $pair] != $per_bank} { utl::error FLW 910 "bank $bank holds [llength $pair] SRAMs, not $per_bank" }
}
if {$per_bank == 1} {
  source [file join [file dirname [info script]] macros_wide.tcl]
  return
}

# one row along the north edge
# Each pair is mirrored about its shared pin channel, and neighbouring banks
# stand back to back. The row bottom sits on a cell row and on the M4 track
# grid (2.16 um steps from the core bottom), so the SRAM pins meet M4 tracks.
# The row is centred, unless SRAM_ARRANGEMENT puts it flush with the core's
# west edge (east) or east edge (west) and the last bank's pair on the
# opposite edge below it.
set arrangement [expr {[info exists ::env(SRAM_ARRANGEMENT)] ? $::env(SRAM_ARRANGEMENT) : "row"}]
set channel 2.16
set master [[lindex [dict values $banks] 0 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set pair_width [expr {2 * $width + $channel}]
set row_banks [lsort -dictionary [dict keys $banks]]
if {$arrangement ne "row"} {
  set lower_bank [lindex $row_banks end]
  set row_banks [lrange $row_banks 0 end-1]
}
set row_width [expr {[llength $row_banks] * $pair_width}]
if {$row_width > $core_right - $core_left} {
  utl::error FLW 911 "the SRAM row needs $row_width um, the core is [expr {$core_right - $core_left}] um wide"
}
set bottom [expr {$core_bottom + floor(($core_top - $height - $core_bottom) / 2.16) * 2.16}]
switch $arrangement {
  row { set x [expr {round(($core_left + $core_right - $row_width) / 2 / 0.054) * 0.054}] }
  east { set x [expr {ceil($core_left / 0.054 - 1e-6) * 0.054}] }
  west {
    set x [expr {floor(($core_right - $row_width) / 0.054 + 1e-6) * 0.054}]
    set row_banks [lreverse $row_banks]
  }
  default { utl::error FLW 912 "SRAM_ARRANGEMENT is row, east or west, not $arrangement" }
}
proc pair_instances {pair} {
  lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $pair
}
set channels {}
foreach bank $row_banks {
  lassign [pair_instances [dict get $banks $bank]] west east
  place_macro -macro_name [$west getName] -location [list $x $bottom] -orientation MY -exact
  set x [expr {$x + $width}]
  lappend channels [list $x [expr {$x + $channel}] $bottom [expr {$bottom + $height}] south]
  set x [expr {$x + $channel}]
  place_macro -macro_name [$east getName] -location [list $x $bottom] -orientation R0 -exact
  set x [expr {$x + $width}]
}

# last bank below the row
# The pair stands on the edge opposite the row's flush end, a band of cell
# rows below the row, so that the channel of the row's end pair opens into
# that band. It is flipped north-south, so its read-data pins and its channel
# mouth face the band too. Flipped, the pins meet the M4 tracks when the
# bottom lies 0.024 um above the 2.16 um grid.
if {$arrangement ne "row"} {
  set band $::env(BANK6_BAND)
  set lower_bottom [expr {$core_bottom + floor(($bottom - $band - $height - 0.024 - $core_bottom) / 2.16) * 2.16 + 0.024}]
  if {$arrangement eq "east"} {
    set x [expr {floor(($core_right - $pair_width) / 0.054 + 1e-6) * 0.054}]
  } else {
    set x [expr {ceil($core_left / 0.054 - 1e-6) * 0.054}]
  }
  lassign [pair_instances [dict get $banks $lower_bank]] west east
  place_macro -macro_name [$west getName] -location [list $x $lower_bottom] -orientation R180 -exact
  set x [expr {$x + $width}]
  lappend channels [list $x [expr {$x + $channel}] $lower_bottom [expr {$lower_bottom + $height}] north]
  set x [expr {$x + $channel}]
  place_macro -macro_name [$east getName] -location [list $x $lower_bottom] -orientation MX -exact
  utl::info FLW 913 "bank $lower_bank below the row at x [format %.3f [expr {$x - $channel - $width}]],\
 y [format %.3f $lower_bottom], [format %.3f [expr {$bottom - $lower_bottom - $height}]] um under the row"
}

# pin channels hold no cells, and global placement keeps off their mouths
# The wires of a bank's 278 SRAM pins fan out beyond its channel's mouth,
# where a full placement left a few gcells over capacity in the trial route.
set mouth 2.16
foreach span $channels {
  lassign $span left right low high side
  odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($high * $dbu)}]
  if {$side eq "south"} {
    set mouth_low [expr {$low - 2.5 * $mouth}]
    set mouth_high $low
  } else {
    set mouth_low $high
    set mouth_high [expr {$high + 2.5 * $mouth}]
  }
  set partial [odb::dbBlockage_create $block \
    [expr {round(($left - $mouth) * $dbu)}] [expr {round($mouth_low * $dbu)}] \
    [expr {round(($right + $mouth) * $dbu)}] [expr {round($mouth_high * $dbu)}]]
  $partial setSoft
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
