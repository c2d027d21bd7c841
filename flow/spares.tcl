global obstacles rows row_height
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# group contents: name, master, count
# Groups over the register block and the AXI4-Lite slave hold more of the
# two-input gates, because a change of the register map is mostly address
# decode and read multiplexing.
set spare_kinds {
  inv INVx2 2
  buf BUFx2 1
  delay HB1xp67 1
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  and2 AND2x2 1
  or2 OR2x2 1
  ao21 AO21x1 1
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  ao22 AO22x1 1
  aoi22 AOI22x1 1
  xor2 XOR2x1 1
  flop SDFHx1 1
}
set register_kinds {
  inv INVx2 4
  buf BUFx2 1
  delay HB1xp67 2
  nand2 NAND2x1 4
  nor2 NOR2x1 4
  and2 AND2x2 4
  or2 OR2x2 2
  ao21 AO21x1 2
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  ao22 AO22x1 2
  aoi22 AOI22x1 1
  xor2 XOR2x1 1
  flop SDFHx1 2
}
set dense_region [expr {[info exists ::env(SPARE_DENSE_REGION)] ? $::env(SPARE_DENSE_REGION) : {20 8 136 52}}]

# standard-cell area
set rows [$block getRows]
set area_x0 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] xMin }]]
set area_x1 [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] xMax }]]
set area_y0 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
set area_y1 [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]]
set row_height [[[lindex $rows 0] getSite] getHeight]

# rows beside the SRAM row
# Where rows continue beside the SRAM row, the grid covers the rows below it,
# and the rows beside it get groups of their own.
set around [expr {[info exists ::env(SPARE_AROUND_MACROS)] && $::env(SPARE_AROUND_MACROS)}]
set beside {}
if {$around} {
  set macro_top [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMax] : 0}
  }]]
  set row_floor $area_y1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == $macro_top} {
      set row_floor [expr {min($row_floor, [[$inst getBBox] yMin])}]
    }
  }
  set beside_rows [lmap row $rows { expr {[[$row getBBox] yMin] >= $row_floor ? $row : [continue]} }]
  set area_y1 [tcl::mathfunc::max {*}[lmap row $rows { expr {[[$row getBBox] yMax] <= $row_floor ? [[$row getBBox] yMax] : [continue]} }]]
  if {[llength $beside_rows]} {
    set beside [list \
      [tcl::mathfunc::min {*}[lmap row $beside_rows { [$row getBBox] xMin }]] \
      [tcl::mathfunc::min {*}[lmap row $beside_rows { [$row getBBox] yMin }]] \
      [tcl::mathfunc::max {*}[lmap row $beside_rows { [$row getBBox] xMax }]] \
      [tcl::mathfunc::max {*}[lmap row $beside_rows { [$row getBBox] yMax }]]]
  }
}

# group centres
# Ten by three groups cover the rows evenly, unless SPARE_COLUMNS and
# SPARE_BANDS give another grid. Where four of them meet over the register
# block and the AXI4-Lite slave, one more group sits at the corner.
set columns [expr {[info exists ::env(SPARE_COLUMNS)] ? $::env(SPARE_COLUMNS) : 10}]
set bands [expr {[info exists ::env(SPARE_BANDS)] ? $::env(SPARE_BANDS) : 3}]
set pitch_x [expr {double($area_x1 - $area_x0) / $columns}]
set pitch_y [expr {double($area_y1 - $area_y0) / $bands}]
set centres {}
for {set column 0} {$column < $columns} {incr column} {
  for {set band 0} {$band < $bands} {incr band} {
    lappend centres [list [expr {round($area_x0 + $pitch_x * ($column + 0.5))}] [expr {round($area_y0 + $pitch_y * ($band + 0.5))}]]
  }
}
lassign $dense_region dense_x0 dense_y0 dense_x1 dense_y1
for {set column 1} {$column < $columns} {incr column} {
  for {set band 1} {$band < $bands} {incr band} {
    set x [expr {round($area_x0 + $pitch_x * $column)}]
    set y [expr {round($area_y0 + $pitch_y * $band)}]
    if {$x < $dense_x0 * $dbu || $x > $dense_x1 * $dbu || $y < $dense_y0 * $dbu || $y > $dense_y1 * $dbu} continue
    lappend centres [list $x $y]
  }
}

# Where the SRAMs stand in columns of rows (SPARE_COLUMN_PITCH), each column
# beside them gets a grid of its own at about that pitch, in place of one
# line of groups over the bounding box of the rows beside them.
if {[llength $beside] && [info exists ::env(SPARE_COLUMN_PITCH)]} {
  set column_pitch [expr {$::env(SPARE_COLUMN_PITCH) * $dbu}]
  set spans {}
  foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $beside_rows] {
    set box [$row getBBox]
    set index 0
    set found 0
    foreach span $spans {
      lassign $span x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0} {
        lset spans $index [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        set found 1
        break
      }
      incr index
    }
    if {!$found} { lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  foreach span $spans {
    lassign $span x0 y0 x1 y1
    set across [expr {max(1, int(ceil(double($x1 - $x0) / $column_pitch)))}]
    set down [expr {max(1, int(ceil(double($y1 - $y0) / $column_pitch)))}]
    for {set column 0} {$column < $across} {incr column} {
      for {set band 0} {$band < $down} {incr band} {
        lappend centres [list [expr {round($x0 + ($x1 - $x0) * ($column + 0.5) / $across)}] \
          [expr {round($y0 + ($y1 - $y0) * ($band + 0.5) / $down)}]]
      }
    }
    utl::info FLW 954 [format "column %.2f to %.2f um: %d by %d groups" [expr {$x0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] $across $down]
  }
} elseif {[llength $beside]} {
  lassign $beside beside_x0 beside_y0 beside_x1 beside_y1
  set count [expr {max(1, round(double($beside_y1 - $beside_y0) / $pitch_y))}]
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [list [expr {round(($beside_x0 + $beside_x1) / 2.0)}] \
      [expr {round($beside_y0 + ($beside_y1 - $beside_y0) * ($index + 0.5) / $count)}]]
  }
}

# centres inside an SRAM's keep-out
# Where SRAMs stand inside the rows' bounding box, a centre that falls inside
# one's keep-out moves to the nearest side of it that lies within the rows,
# far enough out for a group's row pieces.
if {$around} {
  set clear_x [expr {round(5.0 * $dbu)}]
  set clear_y [expr {round(2.16 * $dbu) + 2 * $row_height}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clear_x}] [expr {[$box yMin] - $clear_y}] \
      [expr {[$box xMax] + $clear_x}] [expr {[$box yMax] + $clear_y}]]
  }

  # overlapping keep-outs, such as those of a pair, act as one
  set merged 1
  while {$merged} {
    set merged 0
    set joined {}
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      set index 0
      foreach other $joined {
        lassign $other u0 v0 u1 v1
        if {$x0 < $u1 && $x1 > $u0 && $y0 < $v1 && $y1 > $v0} {
          lset joined $index [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
          set merged 1
          break
        }
        incr index
      }
      if {$index == [llength $joined]} { lappend joined $box }
    }
    set keepouts $joined
  }
  set moved {}
  foreach centre $centres {
    lassign $centre x y
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set best ""
      foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
        lassign $candidate cx cy
        if {$cx < $area_x0 || $cx > $area_x1 || $cy < $area_y0 || $cy > $area_y1} continue
        set cost [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $cx $cy] }
      }
      if {$best eq ""} { utl::error FLW 952 "no row beside the SRAM keep-out around ([expr {$x / $dbu}], [expr {$y / $dbu}])" }
      utl::info FLW 953 "spare centre ([expr {$x / $dbu}], [expr {$y / $dbu}]) moved out of an SRAM to\
 ([expr {[lindex $best 1] / $dbu}], [expr {[lindex $best 2] / $dbu}])"
      lassign [lrange $best 1 2] x y
    }
    lappend moved [list $x $y]
  }
  set centres $moved
}

# Fixed cells and blockages are the obstacles. Cells that global placement
# left under a group are moved by the detailed placement that follows.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  lappend obstacles [$inst getBBox]
}
foreach blockage [$block getBlockages] { lappend obstacles [$blockage getBBox] }

proc overlaps {x0 y0 x1 y1} {
  foreach box $::obstacles {
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} { return $box }
  }
  return ""
}

# the row piece nearest a point that holds a span of the given width,
# as row and site-aligned x
proc free_span {x y width} {
  set best ""
  foreach row $::rows {
    set box [$row getBBox]
    if {abs(([$box yMin] + [$box yMax]) / 2 - $y) > 4 * $::row_height} continue
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16 20 -20} {
      set x0 [expr {$start + $step * 4 * $site}]
      set x1 [expr {$x0 + $width}]
      if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
      if {[overlaps $x0 [$box yMin] $x1 [$box yMax]] ne ""} continue
      set cost [expr {abs(($x0 + $x1) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $x0] }
      break
    }
  }
  return [lrange $best 1 2]
}

# Each group takes two neighbouring rows, gates in the lower and the tie,
# the scan flop and the rest in the upper.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set group 0
set cells 0
foreach centre $centres {
  lassign $centre x y
  set prefix [format spare_g%02d $group]
  set kinds $spare_kinds
  if {$x >= $dense_x0 * $dbu && $x <= $dense_x1 * $dbu && $y >= $dense_y0 * $dbu && $y <= $dense_y1 * $dbu} {
    set kinds $register_kinds
  }
  set members {}
  foreach {kind master count} $kinds {
    for {set index 0} {$index < $count} {incr index} {
      lappend members ${prefix}_${kind}_$index [$db findMaster ${master}_ASAP7_75t_L]
    }
  }
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  [$tie findITerm L] connect $tie_net
  set lines [list [list $tie] {}]
  set widths [list [[$tie getMaster] getWidth] 0]
  foreach {name master} $members {
    set inst [odb::dbInst_create $block $master $name]
    set line [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset lines $line [concat [lindex $lines $line] [list $inst]]
    lset widths $line [expr {[lindex $widths $line] + [$master getWidth]}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable }
        SI {}
        default { $iterm connect $tie_net }
      }
    }
  }

  # both lines side by side in rows next to each other
  foreach line $lines width $widths offset [list [expr {-$row_height / 2}] [expr {$row_height / 2}]] {
    lassign [free_span $x [expr {$y + $offset}] $width] row left
    if {$row eq ""} { utl::error FLW 950 "$prefix finds no free row near ([expr {$x / $dbu}], [expr {$y / $dbu}])" }
    set bottom [[$row getBBox] yMin]
    foreach inst $line {
      $inst setOrient [$row getOrient]
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      lappend ::obstacles [$inst getBBox]
      set left [expr {$left + [[$inst getMaster] getWidth]}]
      incr cells
    }
  }
  incr group
}

# The gates and ties keep their tied inputs through every repair. The scan
# flops stay free, because the tree builder must connect their clock pins.
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]]} continue
  if {[string match SDF* [[$inst getMaster] getName]]} continue
  set_dont_touch [get_cells [$inst getName]]
}
foreach net [$block getNets] {
  if {[string match spare_g*_tie_low [$net getName]]} { set_dont_touch [get_nets [$net getName]] }
}
utl::info FLW 951 "$cells spare cells in $group groups"
