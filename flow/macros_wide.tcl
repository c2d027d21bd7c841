# one SRAM a bank, upright along the north edge
# Every pin of the macro lies on its west edge, which MY turns to the east.
# The bottoms sit on a cell row and on the M4 track grid, 2.16 um steps from
# the core bottom, and each bank's logic takes a column of rows beside its
# own pin edge: the comb (comb) puts every pin edge east with a column east
# of each macro, and back to back (back_to_back) stands banks 0 and 1, 2 and
# 3, 4 and 5 back to back with their pins outward, so that neighbouring pairs
# share a column and a column runs along each core edge.
set arrangement $::env(SRAM_ARRANGEMENT)
set master [[lindex [dict values $banks] 0 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set bank_order [lsort -dictionary [dict keys $banks]]
set count [llength $bank_order]
set core_width [expr {$core_right - $core_left}]
set bottom [expr {$core_bottom + floor(($core_top - $height - $core_bottom) / 2.16) * 2.16}]
set edge_column [expr {[info exists ::env(SRAM_EDGE_COLUMN)] ? $::env(SRAM_EDGE_COLUMN) : 16.2}]

proc on_site {x} { expr {floor($x / 0.054 + 1e-6) * 0.054} }

# pin edges: x of the edge and the side its column lies on
set pin_edges {}
switch $arrangement {
  comb {
    set column [expr {($core_width - $count * $width) / $count}]
    set index 0
    foreach bank $bank_order {
      set x [on_site [expr {$core_left + $index * ($width + $column)}]]
      place_macro -macro_name [[dict get $banks $bank] getName] -location [list $x $bottom] -orientation MY -exact
      lappend pin_edges [list [expr {$x + $width}] east]
      incr index
    }
  }
  back_to_back {
    if {$count % 2} { utl::error FLW 914 "back to back needs an even number of banks, not $count" }
    set pairs [expr {$count / 2}]
    set shared [expr {($core_width - 2 * $edge_column - $count * $width) / ($pairs - 1)}]
    set x [expr {$core_left + $edge_column}]
    foreach {west east} $bank_order {
      set x [on_site $x]
      place_macro -macro_name [[dict get $banks $west] getName] -location [list $x $bottom] -orientation R0 -exact
      lappend pin_edges [list $x west]
      set x [expr {$x + $width}]
      place_macro -macro_name [[dict get $banks $east] getName] -location [list $x $bottom] -orientation MY -exact
      set x [expr {$x + $width}]
      lappend pin_edges [list $x east]
      set x [expr {$x + $shared}]
    }
  }
  default { utl::error FLW 915 "SRAM_ARRANGEMENT is comb or back_to_back with one SRAM a bank, not $arrangement" }
}

# pin edges
# The first 2 um of each column beside a pin edge hold no cells, so that the
# pins' wires leave the edge on M2 to M4 before they meet a cell. The tap
# step cuts the rows there (TAP_HALO_X), which keeps the end caps out too.
foreach edge $pin_edges {
  lassign $edge x side
  utl::info FLW 916 [format "pin edge at x %.3f facing %s" $x $side]
}

# bank regions and column feet
# A bank's registers must stand in its own column beside its pins
# (SRAM_BANK_REGION um wide), since in the comb the placer drew the
# east-most bank's registers into its neighbour's column, behind its own
# SRAM (run wide-comb-1). The placer keeps other cells out of a region, so
# each is a strip along the access strip, as wide as the bank's 200 um2 of
# registers need at the placer's density, and the rest of the column stays
# free for the loop.
# A bank's traffic to the loop leaves its column at the foot beside the
# pins, where the trial with the bank regions left two gcell edges over
# capacity after the tree (run wide-comb-3). As at the base's channel mouths,
# global placement keeps off a strip 5.4 um deep under each foot, from under
# the macro's corner to past the bank's region.
if {[info exists ::env(SRAM_BANK_REGION)]} {
  set halo $::env(TAP_HALO_X)
  set strip $::env(SRAM_BANK_REGION)
  set reach [expr {$halo + $strip + 2.16}]
  foreach bank $bank_order edge $pin_edges {
    lassign $edge x side
    if {$side eq "east"} {
      set left [expr {$x + $halo}]
      set right [expr {$left + $strip}]
      set foot [list [expr {$x - 2.16}] [expr {$x + $reach}]]
    } else {
      set right [expr {$x - $halo}]
      set left [expr {$right - $strip}]
      set foot [list [expr {$x - $reach}] [expr {$x + 2.16}]]
    }
    set name [string map {\\ {} [ {} ] {} . _} $bank]
    set region [odb::dbRegion_create $block ${name}_column]
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round(($bottom + $height) * $dbu)}]
    set group [odb::dbGroup_create $region ${name}_cells]
    set members 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [string first "$bank." [$inst getName]] != 0} continue
      $group addInst $inst
      incr members
    }
    if {!$members} { utl::error FLW 917 "bank $bank has no cells for its region" }
    utl::info FLW 918 [format "%s: %d cells in x %.3f to %.3f" [$region getName] $members $left $right]
    lassign $foot left right
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round(($bottom - 5.4) * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($bottom * $dbu)}]]
    $blockage setSoft
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
