proc escape_name {name} {
  string map {[ \\[ ] \\]} $name
}

# clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}

proc arrivals {pins corner} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} { lappend times $time }
  }
  return $times
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

proc block_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] { if {[$master isBlock]} { lappend names [$master getName] } }
  }
  return $names
}

# register clock pins of a clock, macros and clock gates aside
proc register_clock_pins {clock} {
  set macros [block_masters]
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_property [get_property [get_property $pin instance] liberty_cell] name]
    if {$cell in $macros || [string match ICG* $cell]} continue
    lappend pins $pin
  }
  return $pins
}

proc sram_instances {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [$inst getName] }
  }
  return $srams
}

# register clock pins that feed an SRAM's inputs
proc sram_input_registers {sram} {
  set registers [dict create]
  foreach pin [register_clock_pins clk] { dict set registers [get_full_name $pin] $pin }
  set inputs [get_pins -of_objects [get_cells [escape_name $sram]] -filter "direction == input"]
  set found {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[dict exists $registers [get_full_name $pin]]} { lappend found $pin }
  }
  return $found
}

# registers that a functional port reaches, or that reach one
proc port_registers {clock} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {clk axi_clk} && ![string match scan_* $name]} { lappend inputs $port }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} { lappend outputs $port }
  }
  set names [dict create]
  foreach pin [register_clock_pins $clock] { dict set names [get_full_name [get_property $pin instance]] $pin }
  set found [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set inst [get_full_name [get_property $pin instance]]
    if {[dict exists $names $inst]} { dict set found $inst [dict get $names $inst] }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set inst [get_full_name [get_property $pin instance]]
    if {[dict exists $names $inst]} { dict set found $inst [dict get $names $inst] }
  }
  dict values $found
}

# registers of one clock that capture from registers of the other
proc crossing_registers {from to} {
  set names [dict create]
  foreach pin [register_clock_pins $to] { dict set names [get_full_name [get_property $pin instance]] $pin }
  set found [dict create]
  set outputs [all_registers -clock [get_clocks $from] -output_pins]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set inst [get_full_name [get_property $pin instance]]
    if {[dict exists $names $inst]} { dict set found $inst [dict get $names $inst] }
  }
  dict values $found
}

# how far the axi_clk crossing registers arrive after those of clk, in ps
proc axi_clk_lag {clk_pins axi_pins corner} {
  expr {[mean [arrivals $axi_pins $corner]] - [mean [arrivals $clk_pins $corner]]}
}

proc sram_hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} { incr count }
      }
    }
  }
  return $count
}

proc spread {times} {
  set centre [mean $times]
  format "mean %.1f, %.1f to %.1f, largest gap to the mean %.1f" $centre \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $centre)} }]]
}

proc report_clock_structure {path} {
  set corners [lmap scene [sta::scenes] { $scene name }]
  set stream [open $path w]

  puts $stream "insertion delay at the registers, ps"
  foreach clock {clk axi_clk} {
    set pins [register_clock_pins $clock]
    foreach corner $corners {
      puts $stream "  $clock $corner ([llength $pins] registers): [spread [arrivals $pins $corner]]"
    }
  }

  puts $stream "\nSRAM clock lead over the SRAM's input registers, ps"
  foreach sram [sram_instances] {
    set clock_pin [get_pins [escape_name $sram]/clk]
    set registers [sram_input_registers $sram]
    set line "  $sram ([llength $registers] registers)"
    foreach corner $corners {
      set at [clock_arrival $clock_pin $corner]
      set lead [expr {[mean [arrivals $registers $corner]] - $at}]
      append line [format ", %s: arrival %.1f lead %.1f" $corner $at $lead]
    }
    puts $stream $line
  }

  puts $stream "\nhold buffers that drive an SRAM input: [sram_hold_buffers]"

  puts $stream "\nregisters on port paths, ps"
  foreach clock {clk axi_clk} {
    set all [register_clock_pins $clock]
    set pins [port_registers $clock]
    foreach corner $corners {
      set centre [mean [arrivals $all $corner]]
      set gaps [lmap time [arrivals $pins $corner] { expr {abs($time - $centre)} }]
      puts $stream [format "  %s %s (%d registers): largest gap to the clock's mean %.1f" \
        $clock $corner [llength $pins] [tcl::mathfunc::max {*}$gaps]]
    }
  }

  puts $stream "\nclk and axi_clk crossing registers, ps"
  foreach {from to} {clk axi_clk axi_clk clk} {
    set pins [crossing_registers $from $to]
    set sources [crossing_registers $to $from]
    foreach corner $corners {
      puts $stream "  $to registers that capture from $from, $corner ([llength $pins]): [spread [arrivals $pins $corner]]"
    }
  }
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach delay {max min} {
      with_output_to_variable text [list report_checks -path_delay $delay \
        -from [get_clocks $from] -to [get_clocks $to] -format slack_only]
      puts $stream "  $from to $to, $delay: [string trim $text]"
    }
  }
  close $stream
}
