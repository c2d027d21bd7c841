global block edits
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/metal_eco_edit.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_1_fill.sdc
source flow/clock_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# patch logic from synthesis: cells as name, master and pin-net pairs
set stream [open $::env(ECO_PATCH_NETLIST)]
set text [read $stream]
close $stream
set cells {}
foreach {match master name body} [regexp -all -inline {(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $text] {
  set pins {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]*)\s*\)} $body] {
    lappend pins $pin [string map {"\\" ""} $net]
  }
  lappend cells [list [string map {"\\" ""} $name] $master $pins]
}
foreach line [split $text \n] {
  if {[regexp {^\s*assign\s} $line]} { utl::error FLW 970 "the patch netlist joins nets: $line" }
}

# binding of the patch's ports to the routed netlist
# The output of a register is taken behind any delay cells at the crossing
# sources, where its functional loads are.
proc register_output {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 971 "binding names $name, which the layout lacks" }
  set net [[$inst findITerm QN] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match *crossing_delay* [[$iterm getInst] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  return $net
}

# An input port meets logic only behind its buffer, so a port is taken behind
# the buffer on its net.
proc port_input {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  utl::error FLW 985 "input port [$bterm getName] has no buffer on its net"
}

set bound [dict create]
set drives {}
set swaps {}
set stream [open $::env(ECO_BINDINGS)]
foreach line [split [read $stream] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  lassign $line port kind object
  switch $kind {
    clock { dict set bound $port [list clock [[$block findBTerm $object] getNet]] }
    port { dict set bound $port [list net [port_input [$block findBTerm $object]]] }
    output { dict set bound $port [list net [register_output $object]] }
    data {
      set inst [$block findInst $object]
      if {$inst eq "NULL"} { utl::error FLW 971 "binding names $object, which the layout lacks" }
      dict set bound $port [list net [[$inst findITerm D] getNet]]
    }
    drive { lappend drives $port $object }
    swap { lappend swaps $port $object }
    default { utl::error FLW 972 "binding kind '$kind' of $port is unknown" }
  }
}
close $stream

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Synthesis gives the patch's flip-flops the plain twin of the spare scan flop.
proc spare_master {master} {
  expr {$master eq "DFFHQNx1_ASAP7_75t_L" ? "SDFHx1_ASAP7_75t_L" : $master}
}

# where each known net is: its driver's place
proc net_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
  }
  set bterm [lindex [$net getBTerms] 0]
  lassign [$bterm getFirstPinLocation] ok x y
  return [list $x $y]
}

# free spares by master
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]] || [string match *_tie [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SI SE}} continue
    if {[$iterm getNet] eq "NULL" || ![string match spare_g*_tie_low [[$iterm getNet] getName]]} { set tied 0 }
  }
  if {$tied} { dict lappend free $master $inst }
}

# Cells are given spares one at a time, the one with most placed neighbours
# first, each the nearest free spare of its master to the mean of those
# neighbours. Pins of the routed netlist weigh eight times a patch cell, so
# that a cell which drives or reads an existing register sits near it. A
# flop of the patch takes a spare scan flop, whose clock, scan input and scan
# enable stay as the tree and the chain have them.
set points [dict create]
foreach cell $cells {
  foreach {pin net} [lindex $cell 2] {
    if {[dict exists $bound $net] && [lindex [dict get $bound $net] 0] eq "net"} {
      dict lappend points $net [list {*}[net_point [lindex [dict get $bound $net] 1]] 8]
    }
  }
}
foreach {port object} $drives {
  set inst [$block findInst $object]
  if {$inst eq "NULL"} { utl::error FLW 971 "binding names $object, which the layout lacks" }
  dict lappend points $port [list {*}[centre $inst] 8]
}

set assigned [dict create]
set remaining $cells
while {[llength $remaining]} {
  set best ""
  set best_known -1
  foreach cell $remaining {
    set known 0
    foreach {pin net} [lindex $cell 2] { if {[dict exists $points $net]} { incr known } }
    if {$known > $best_known} { set best $cell; set best_known $known }
  }
  lassign $best name master pins
  set remaining [lsearch -all -inline -not -exact $remaining $best]

  set x 0.0
  set y 0.0
  set weights 0
  foreach {pin net} $pins {
    if {![dict exists $points $net]} continue
    foreach point [dict get $points $net] {
      lassign $point point_x point_y weight
      set x [expr {$x + $weight * $point_x}]
      set y [expr {$y + $weight * $point_y}]
      incr weights $weight
    }
  }
  if {!$weights} { utl::error FLW 973 "$name has no placed neighbour" }
  set x [expr {$x / $weights}]
  set y [expr {$y / $weights}]

  set spare_master [spare_master $master]
  if {![dict exists $free $spare_master] || ![llength [dict get $free $spare_master]]} {
    utl::error FLW 974 "no free spare $spare_master for $name"
  }
  set nearest ""
  set distance ""
  foreach spare [dict get $free $spare_master] {
    lassign [centre $spare] spare_x spare_y
    set gap [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance eq "" || $gap < $distance} { set nearest $spare; set distance $gap }
  }
  dict set free $spare_master [lsearch -all -inline -not -exact [dict get $free $spare_master] $nearest]
  dict set assigned $name $nearest
  set point [list {*}[centre $nearest] 1]
  foreach {pin net} $pins { dict lappend points $net $point }
}

# The first pick depends on the order of the cells. Swaps of two cells of a
# master, and moves to a free spare, are then kept while they shorten the
# weighted distance from each cell to its neighbours.
set fixed_points [dict create]
foreach net [dict keys $points] {
  set kept {}
  foreach point [dict get $points $net] { if {[lindex $point 2] > 1} { lappend kept $point } }
  dict set fixed_points $net $kept
}
set members [dict create]
set cell_nets [dict create]
foreach cell $cells {
  lassign $cell name master pins
  foreach {pin net} $pins {
    if {$pin eq "CLK"} continue
    dict lappend members $net $name
    dict lappend cell_nets $name $net
  }
}
proc cell_cost {name point} {
  lassign $point x y
  set cost 0
  foreach net [dict get $::cell_nets $name] {
    if {[dict exists $::fixed_points $net]} {
      foreach fixed [dict get $::fixed_points $net] {
        set cost [expr {$cost + [lindex $fixed 2] * (abs($x - [lindex $fixed 0]) + abs($y - [lindex $fixed 1]))}]
      }
    }
    foreach other [dict get $::members $net] {
      if {$other eq $name} continue
      lassign [centre [dict get $::assigned $other]] other_x other_y
      set cost [expr {$cost + abs($x - $other_x) + abs($y - $other_y)}]
    }
  }
  return $cost
}
set masters_of [dict create]
foreach cell $cells { dict set masters_of [lindex $cell 0] [lindex $cell 1] }
for {set pass 0} {$pass < 20} {incr pass} {
  set improved 0
  foreach name [dict keys $assigned] {
    set master [dict get $masters_of $name]
    set spare_master [spare_master $master]
    set current [dict get $assigned $name]
    set here [cell_cost $name [centre $current]]

    # a free spare of the master
    foreach spare [dict get $free $spare_master] {
      set there [cell_cost $name [centre $spare]]
      if {$there < $here} {
        dict set free $spare_master [concat [lsearch -all -inline -not -exact [dict get $free $spare_master] $spare] \
          [list $current]]
        dict set assigned $name $spare
        set current $spare
        set here $there
        set improved 1
      }
    }

    # a swap with another cell of the master
    foreach other [dict keys $assigned] {
      if {$other eq $name || [dict get $masters_of $other] ne $master} continue
      set spare [dict get $assigned $other]
      set before [expr {$here + [cell_cost $other [centre $spare]]}]
      dict set assigned $name $spare
      dict set assigned $other $current
      set after [expr {[cell_cost $name [centre $spare]] + [cell_cost $other [centre $current]]}]
      if {$after < $before} {
        set current $spare
        set here [cell_cost $name [centre $current]]
        set improved 1
      } else {
        dict set assigned $name $current
        dict set assigned $other $spare
      }
    }
  }
  if {!$improved} break
}

# the edits, written for the routing stage and made here for the netlist
set edits [open $::env(ECO_EDITS) w]
set report [open $::env(REPORTS_DIR)/7_1_patch.rpt w]
proc edit {args} {
  puts $::edits $args
  eco_edit {*}$args
}
# window move: the loads of the two register outputs that lead into the clk
# domain trade places, each taking the other bit in the same polarity. Loads
# that lead back into the axi_clk domain, such as the registers' own hold
# multiplexers, and the scan links stay. An inverter whose loads lead into
# both domains is passed through, its loads taking the true polarity.
set axi_registers [dict create]
foreach pin [all_registers -clock [get_clocks axi_clk] -clock_pins] {
  dict set axi_registers [get_full_name [get_cells -of_objects $pin]] 1
}
proc load_domain {inst pin} {
  set axi 0
  set other 0
  foreach end [get_fanout -from [get_pins [escape_name $inst]/$pin] -endpoints_only -flat] {
    if {[dict exists $::axi_registers [get_full_name [get_cells -of_objects $end]]]} { incr axi } else { incr other }
  }
  expr {$axi && $other ? "both" : ($axi ? "axi_clk" : "clk")}
}

# clk-domain loads of a net as {instance pin polarity}, and the net of each
# polarity that exists
proc decode_loads {net polarity nets_name} {
  upvar $nets_name nets
  dict set nets $polarity $net
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set inst [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    switch [load_domain $inst $pin] {
      clk { lappend loads [list $inst $pin $polarity] }
      axi_clk {
        if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
          dict set nets [expr {$polarity eq "true" ? "inverted" : "true"}] [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      both {
        if {![string match INV* [[[$iterm getInst] getMaster] getName]]} {
          utl::error FLW 983 "$inst/$pin leads into both clock domains and is no inverter; the move would need a gate"
        }
        set loads [concat $loads [decode_loads [[[$iterm getInst] findITerm Y] getNet] \
          [expr {$polarity eq "true" ? "inverted" : "true"}] nets]]
      }
    }
  }
  return $loads
}

foreach {first second} $swaps {
  set first_nets [dict create]
  set second_nets [dict create]
  set first_loads [decode_loads [register_output $first] inverted first_nets]
  set second_loads [decode_loads [register_output $second] inverted second_nets]
  foreach {loads nets} [list $first_loads $second_nets $second_loads $first_nets] {
    foreach load $loads {
      lassign $load inst pin polarity
      if {![dict exists $nets $polarity]} {
        utl::error FLW 984 "$inst/$pin needs the $polarity output of the other register, which the layout lacks"
      }
      edit disconnect $inst $pin
      edit connect $inst $pin [[dict get $nets $polarity] getName]
      puts $report "exchanged: $inst/$pin, $polarity, now on [[dict get $nets $polarity] getName]"
    }
  }
}

# nets of the patch
set net_names [dict create]
foreach cell $cells {
  lassign $cell name master pins
  set spare [dict get $assigned $name]
  foreach {pin net} $pins {
    if {[dict exists $bound $net]} {
      lassign [dict get $bound $net] kind target
      if {$kind eq "clock"} continue
      dict set net_names $net [$target getName]
    } elseif {$master eq "DFFHQNx1_ASAP7_75t_L" && $pin eq "QN"} {
      dict set net_names $net [[[$spare findITerm QN] getNet] getName]
    }
  }
}
foreach cell $cells {
  foreach {pin net} [lindex $cell 2] {
    if {[dict exists $net_names $net] || ([dict exists $bound $net] && [lindex [dict get $bound $net] 0] eq "clock")} continue
    set name eco_[regsub -all {[^A-Za-z0-9]+} $net _]
    set name [string trim $name _]
    edit create $name
    dict set net_names $net $name
  }
}
foreach {port object} $drives {
  if {![dict exists $net_names $port]} { utl::error FLW 975 "no patch cell drives $port" }
  edit disconnect $object D
  edit connect $object D [dict get $net_names $port]
  puts $report "$object/D now driven by [dict get $net_names $port]"
}
foreach cell $cells {
  lassign $cell name master pins
  set spare [dict get $assigned $name]
  set spare_name [$spare getName]
  foreach {pin net} $pins {
    if {$pin eq "CLK"} {
      if {[lindex [dict get $bound $net] 0] ne "clock"} { utl::error FLW 976 "$name is clocked by $net" }
      continue
    }
    if {$master eq "DFFHQNx1_ASAP7_75t_L" && $pin eq "QN"} continue
    edit disconnect $spare_name $pin
    edit connect $spare_name $pin [dict get $net_names $net]
  }
  set box [$spare getBBox]
  puts $report [format "%-36s %-22s -> %-26s at (%.2f, %.2f)" $name $master $spare_name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $edits
puts $report "nets touched: [dict size $::eco_touched]"
close $report

write_db $::env(RESULTS_DIR)/7_1_patch.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(RESULTS_DIR)/7_1_patch.v
utl::info FLW 977 "[llength $cells] patch cells on spares, [dict size $::eco_touched] nets touched"
