set platform $::env(PLATFORM_DIR)
set def_file $::env(CLOCK_DEF)
set sdc_file $::env(CLOCK_SDC)
set work [expr {[info exists ::env(CLOCK_WORK)] ? $::env(CLOCK_WORK) : "build/checks/clock_report"}]
set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "fakeram_256x64"}]
set port_skew_limit 30.0
set sram_lead_limit 50.0
set phase_window_limit 30.0
set tree_fanout_limit 32
set findings {}
set notes {}
set report {}

# The report goes to the terminal and to report.txt, apart from the tool's
# own messages.
proc finish {lines findings notes path} {
  foreach note $notes { lappend lines "info: $note" }
  foreach finding $findings { lappend lines "FAIL: $finding" }
  if {[llength $findings]} {
    lappend lines "clock_report: FAIL ([llength $findings] findings)"
  } else {
    lappend lines "clock_report: PASS"
  }
  puts [join $lines \n]
  file mkdir [file dirname $path]
  set stream [open $path w]
  puts $stream [join $lines \n]
  close $stream
  exit [expr {[llength $findings] ? 1 : 0}]
}

proc escape {name} {
  string map {[ \\[ ] \\]} $name
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# rising-edge clock arrival at a pin as {early late}, in ps
proc arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene: [string trim $text]"
  }
  list $early $late
}

# hold uncertainty that the timer applies from one clock to another, in ps
proc hold_uncertainty {from to} {
  with_output_to_variable text [list report_checks -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
    -format full_clock_expanded -scene ff]
  if {![regexp -line {^\s*([-\d.]+)\s+[-\d.]+\s+(?:inter-)?clock uncertainty$} $text -> value]} {
    error "no hold uncertainty from $from to $to in the timer's report"
  }
  return $value
}

proc late_arrivals {pins scene} {
  lmap pin $pins { lindex [arrival $pin $scene] 1 }
}

proc summary {times} {
  set centre [mean $times]
  set deviation [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $centre)} }]]
  list $centre [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $deviation
}

proc summary_line {label times} {
  lassign [summary $times] centre low high deviation
  format "%-44s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $label [llength $times] $centre $low $high \
    [expr {$high - $low}] $deviation
}

# instance name of a pin, keyed to its clock pin
proc by_instance {pins} {
  set table [dict create]
  foreach pin $pins { dict set table [get_full_name [get_cells -of_objects $pin]] $pin }
  return $table
}

proc pick {table pins} {
  set found [dict create]
  foreach pin $pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $table $name]} { dict set found $name [dict get $table $name] }
  }
  dict values $found
}

# data pins among timing endpoints, scan inputs aside
proc data_pins {pins} {
  lmap pin $pins { if {[get_property $pin lib_pin_name] ne "D"} continue; set pin }
}

proc count_beyond {times centre limit} {
  set count 0
  foreach time $times { if {abs($time - $centre) > $limit} { incr count } }
  return $count
}

# hold buffers in front of an SRAM's inputs
# The repairs name their buffers hold<n> (the stock repair after the tree),
# grt_hold_<n> (after global route) and eco_hold_<n> (in the ECO). A buffer
# counts where a chain of such buffers leads from it to an input of the SRAM.
proc hold_buffers {sram} {
  set found [dict create]
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    while {1} {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} break
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} break
      set cell [get_cells -of_objects $driver]
      if {![regexp {^(hold[0-9]+|(grt|eco)_hold_[0-9]+)$} [get_full_name $cell]]} break
      dict set found [get_full_name $cell] 1
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  dict size $found
}

if {[catch {
  foreach file [list $def_file $sdc_file] {
    if {![file exists $file]} { error "missing $file" }
  }
  file mkdir $work

  # libraries of both corners
  # The SRAM has one typical view. The fast corner reads a copy under its own
  # library name, since a library name is read once.
  define_corners ss ff
  set sram_lib $platform/lib/NLDM/$sram_master.lib
  set sram_copy $work/${sram_master}_ff.lib
  set stream [open $sram_copy w]
  puts -nonewline $stream [regsub "library\\s*\\(\\s*$sram_master\\s*\\)" [read [set input [open $sram_lib]]] \
    "library (${sram_master}_ff)"]
  close $input
  close $stream
  foreach {corner tag sram} [list ss SS $sram_lib ff FF $sram_copy] {
    foreach vt {LVT SLVT} {
      foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                       OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                       SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
      }
    }
    read_liberty -corner $corner $sram
  }

  # layout and constraints
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/$sram_master.lef
  read_def $def_file
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  # parasitics
  # Extracted SPEF when given, else estimates from placement with the flow's
  # layer values and the clock wires on M5, where the tree is routed.
  if {[info exists ::env(CLOCK_SPEF_SS)] && [info exists ::env(CLOCK_SPEF_FF)]} {
    read_spef -corner ss $::env(CLOCK_SPEF_SS)
    read_spef -corner ff $::env(CLOCK_SPEF_FF)
    lappend notes "parasitics from $::env(CLOCK_SPEF_SS) and $::env(CLOCK_SPEF_FF)"
  } else {
    source flow/rc.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    lappend notes "parasitics estimated from placement (clock wires as M5)"
  }

  # clock tree present
  set block [ord::get_db_block]
  foreach port {clk axi_clk} {
    set sinks 0
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[$iterm isInputSignal]} { incr sinks }
    }
    if {$sinks > $tree_fanout_limit} {
      lappend findings "no clock tree on $port: the port drives $sinks pins directly"
    }
  }

  # register groups
  set registers [dict create]
  foreach clock {clk axi_clk} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
      lappend pins $pin
    }
    dict set registers $clock $pins
  }
  set srams [get_cells -filter "ref_name == $sram_master"]
  if {[llength $srams] != $::env(CLOCK_SRAMS)} { error "[llength $srams] SRAMs found, $::env(CLOCK_SRAMS) expected" }

  set port_inputs [get_ports -filter "direction == input" {ack_* rate_* axi_*}]
  set port_inputs [lsearch -all -inline -not -exact [lmap port $port_inputs { get_full_name $port }] axi_clk]
  set port_outputs [get_ports -filter "direction == output" {ack_* rate_* axi_*}]
  set fed [data_pins [get_fanout -from [get_ports $port_inputs] -endpoints_only -flat]]
  set feeding [get_fanin -to $port_outputs -startpoints_only -flat]
  foreach clock {clk axi_clk} {
    dict set port_registers $clock [pick [by_instance [dict get $registers $clock]] [concat $fed $feeding]]
    if {![llength [dict get $port_registers $clock]]} { error "no port registers found on $clock" }
  }

  # crossing registers, by the data pins that the other domain reaches
  foreach {from to} {clk axi_clk axi_clk clk} {
    set outputs [all_registers -clock [get_clocks $from] -edge_triggered -output_pins]
    set endpoints [data_pins [get_fanout -from $outputs -endpoints_only -flat]]
    set captures [pick [by_instance [dict get $registers $to]] $endpoints]
    if {![llength $captures]} { error "no $to registers capture from $from" }
    set data [lmap pin $captures { get_pins [escape [get_full_name [get_cells -of_objects $pin]]]/D }]
    set launches [pick [by_instance [dict get $registers $from]] [get_fanin -to $data -startpoints_only -flat]]
    dict set crossing "$from launch to $to" $launches
    dict set crossing "$to capture from $from" $captures
  }

  lappend report [format "%-44s %6s %8s %8s %8s %8s %8s" "group, late arrival in ps" count mean min max spread "|dev|"]
  foreach scene {ss ff} {
    # insertion delay and skew at every register
    foreach clock {clk axi_clk} {
      lappend report [summary_line "$scene $clock, all registers" [late_arrivals [dict get $registers $clock] $scene]]
    }

    # port registers, for information: sign-off judges their skew
    foreach clock {clk axi_clk} {
      set pins [dict get $port_registers $clock]
      set times [late_arrivals $pins $scene]
      lappend report [summary_line "$scene $clock, port registers" $times]
      lassign [summary $times] centre
      set outside [count_beyond $times $centre $port_skew_limit]
      if {$outside} {
        lappend notes [format "%s %s: %d of %d port registers lie more than %.0f ps from their mean arrival %.1f ps" \
          $scene $clock $outside [llength $pins] $port_skew_limit $centre]
      }
    }

    # clk and axi_clk crossing
    dict for {label pins} $crossing {
      lappend report [summary_line "$scene $label" [late_arrivals $pins $scene]]
    }
  }

  # phase window between the clock ports
  # The constraints add the phase allowance to the uncertainty of every check
  # between the clocks, so the block takes the allowance plus the worst hold
  # slack: lag of axi_clk from the paths into axi_clk, lead from those out of it.
  # Only paths between registers of the two domains count, because a port
  # path is timed against its own budget (scan_out[15], fed by an axi_clk
  # flop, is timed against clk).
  # The allowance is the port_phase of the constraints read above, and the
  # timer must add exactly that between the clocks, over the uncertainty
  # within clk.
  if {![info exists ::port_phase]} { error "$sdc_file sets no port_phase" }
  set allowance $::port_phase
  set applied [expr {[hold_uncertainty clk axi_clk] - [hold_uncertainty clk clk]}]
  lappend notes [format "phase allowance %.1f ps from %s, %.1f ps added by the timer between the clocks" \
    $allowance $sdc_file $applied]
  if {abs($applied - $allowance) > 0.05} {
    lappend findings [format "the constraints add %.1f ps of hold uncertainty between clk and axi_clk, not their port_phase of %.1f ps" \
      $applied $allowance]
  }
  lappend report ""
  lappend report [format "%-44s %8s %8s %8s" "phase window in ps" "hold" "setup" "window"]
  foreach scene {ss ff} {
    foreach {from to side} {clk axi_clk lag axi_clk clk lead} {
      set launch_cells [get_cells -of_objects [dict get $crossing "$from launch to $to"]]
      set capture_cells [get_cells -of_objects [dict get $crossing "$to capture from $from"]]
      set slacks {}
      foreach delay {min max} {
        set paths [find_timing_paths -path_delay $delay -from $launch_cells -to $capture_cells -scene $scene]
        if {![llength $paths]} { error "no $delay path from $from to $to at $scene" }
        lappend slacks [get_property [lindex $paths 0] slack]
      }
      lassign $slacks hold setup
      set window [expr {$allowance + $hold}]
      lappend report [format "%-44s %8.1f %8.1f %8.1f" "$scene $side of axi_clk ($from to $to)" $hold $setup $window]
      if {$window < $phase_window_limit || $setup < 0} {
        lappend findings [format "%s: axi_clk %s of %.1f ps (%s paths), setup slack %.1f ps, against %.0f ps" \
          $scene $side $window "$from to $to" $setup $phase_window_limit]
      }
    }
  }

  # SRAM clock lead over the SRAM's input registers
  # The lead is the register's arrival less the SRAM clock pin's, each taken
  # midway between early and late; the worst register of each SRAM counts.
  lappend report ""
  lappend report [format "%-44s %6s %8s %8s %8s %8s %9s" "SRAM clock lead in ps" inputs clock "min lead" "mean" "ocv min" \
    "hold bufs"]
  set clk_table [by_instance [dict get $registers clk]]
  set hold_total 0
  foreach sram $srams {
    set name [get_full_name $sram]
    set buffers [hold_buffers $sram]
    incr hold_total $buffers
    set inputs [get_pins -of_objects $sram -filter "direction == input"]
    set sources [pick $clk_table [get_fanin -to $inputs -startpoints_only -flat]]
    if {![llength $sources]} { error "no input registers found for $name" }
    foreach scene {ss ff} {
      lassign [arrival [get_pins [escape $name]/clk] $scene] sram_early sram_late
      set sram_mid [expr {($sram_early + $sram_late) / 2.0}]
      set leads {}
      set pessimistic {}
      foreach pin $sources {
        lassign [arrival $pin $scene] early late
        lappend leads [expr {($early + $late) / 2.0 - $sram_mid}]
        lappend pessimistic [expr {$early - $sram_late}]
      }
      set worst [tcl::mathfunc::min {*}$leads]
      lappend report [format "%-44s %6d %8.1f %8.1f %8.1f %8.1f %9d" "$scene $name" [llength $sources] $sram_mid \
        $worst [mean $leads] [tcl::mathfunc::min {*}$pessimistic] $buffers]
      if {$scene eq "ff" && $worst < $sram_lead_limit} {
        lappend findings [format "%s leads its earliest input register by %.1f ps at FF, under %.0f ps" \
          $name $worst $sram_lead_limit]
      }
    }
  }
  lappend report "hold buffers on the inputs of the [llength $srams] SRAMs: $hold_total"
} message]} {
  lappend findings "check could not run: $message"
}
finish $report $findings $notes $work/report.txt
