if {[info exists ::env(MAP_ODB)]} {
  read_db $::env(MAP_ODB)
} else {
  set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "fakeram_256x64"}]
  foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef $sram_master.lef] {
    read_lef $::env(PLATFORM_DIR)/lef/$lef
  }
  read_def $::env(MAP_DEF)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# units by instance name
# Registers, clock gates and SRAMs keep their hierarchical names in the flat
# netlist. Combinational cells and the flow's buffers do not.
set name_rules {
  {^g_bank\[(\d+)\]\.}       bank
  {^u_intake\.}              intake
  {^u_forward\.}             forward
  {^u_datapath\.u_delay\.}   delay
  {^u_datapath\.u_target\.}  target
  {^u_datapath\.u_(fabric|host)_update\.} update
  {^u_datapath\.u_pacing\.}  pacing
  {^u_datapath\.}            datapath
  {^u_out_fifo\.}            out_fifo
  {^u_axi_slave\.}           axi_slave
  {^u_regs\.}                regs
  {^u_sweep\.}               sweep
  {^rst_q_n}                 top
  {^(clkbuf_|sram_clock_buffer_|axi_clock_delay_)} clock_tree
  {^scan_(lockup|out_buffer)_} scan
  {^(eco_)?hold\d}           hold_buffer
  {^(rebuffer|load_slew|input|output|split|wire)\d} repair_buffer
}

set unit [dict create]
set open {}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { incr physical; continue }
  set name [string map {\\ ""} [$inst getName]]
  if {[$master isBlock]} {
    regexp {^g_bank\[(\d+)\]\.} $name -> bank
    dict set unit $inst "sram $bank"
    continue
  }
  set found ""
  foreach {pattern label} $name_rules {
    if {[regexp $pattern $name -> index]} {
      set found [expr {$label eq "bank" ? "bank $index" : $label}]
      break
    }
  }
  if {$found eq ""} { lappend open $inst } else { dict set unit $inst $found }
}
set named [dict size $unit]

# Each unnamed cell takes the unit that most of its neighbours on signal nets
# belong to, round by round until nothing changes. Nets of more than 16 pins
# (reset, scan enable, wide selects) are left out, and so are the buffer
# groups, which belong to no unit.
set neighbours [dict create]
foreach inst $open {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > 16} continue
    foreach other $pins {
      set other [$other getInst]
      if {$other ne $inst} { lappend list $other }
    }
  }
  dict set neighbours $inst $list
}
set rounds 0
while {1} {
  incr rounds
  set found [dict create]
  foreach inst $open {
    if {[dict exists $unit $inst]} continue
    set votes [dict create]
    foreach other [dict get $neighbours $inst] {
      if {![dict exists $unit $other]} continue
      set label [dict get $unit $other]
      if {$label in {clock_tree scan hold_buffer repair_buffer top} || [string match "sram *" $label]} continue
      dict incr votes $label
    }
    if {[dict size $votes]} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set found $inst $best
    }
  }
  if {![dict size $found]} break
  set unit [dict merge $unit $found]
}
set unassigned [expr {[llength $open] - ([dict size $unit] - $named)}]
utl::info FLW 990 "[expr {$named + [llength $open]}] cells: $named named, [expr {[llength $open] - $unassigned}] by their neighbours in $rounds rounds, $unassigned unassigned; $physical fill, decap and tap cells left out"

# one line a cell: unit and box in microns
set stream [open $::env(UNIT_MAP) w]
proc box {rect dbu} {
  format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { expr {$value / double($dbu)} }]
}
puts $stream "die [box [$block getDieArea] $dbu]"
puts $stream "core [box [$block getCoreArea] $dbu]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    if {![regexp {^([a-z]+)_} [$bterm getName] -> group]} { set group [$bterm getName] }
    puts $stream "pin $group [box [$pin getBBox] $dbu]"
  }
}
foreach inst $open {
  if {![dict exists $unit $inst]} { dict set unit $inst unassigned }
}
dict for {inst label} $unit {
  puts $stream "cell [join $label _] [box [$inst getBBox] $dbu]"
}
close $stream
