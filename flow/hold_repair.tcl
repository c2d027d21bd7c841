proc failing {delay corner margin} {
  with_output_to_variable text [list report_checks -path_delay $delay -scene $corner \
    -group_path_count 100000 -slack_max $margin -format end]
  regexp -all -line {\((?:VIOLATED|MET)\)$} $text
}

proc timing_summary {stream title} {
  puts $stream $title
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach delay {max min} margin [list 0 $::env(HOLD_SLACK_MARGIN)] {
      with_output_to_variable text [list report_checks -path_delay $delay -scene $corner -format slack_only]
      set worst [lmap {line slack} [regexp -all -inline -line {^\S+\s+(-?[\d.]+)$} $text] { set slack }]
      puts $stream [format "  %s %s: worst %s, endpoints under %s ps: %d" $delay $corner \
        [tcl::mathfunc::min {*}$worst] $margin [failing $delay $corner $margin]]
    }
  }
}

# hold endpoint pins under the margin at any corner
proc hold_endpoints {margin} {
  set pins [dict create]
  foreach scene [sta::scenes] {
    with_output_to_variable text [list report_checks -path_delay min -scene [$scene name] \
      -group_path_count 100000 -slack_max $margin -format end]
    set pattern {^(\S+/\S+)(?: \(\S+\))?\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \((?:VIOLATED|MET)\)$}
    foreach {line pin} [regexp -all -inline -line $pattern $text] {
      dict set pins $pin 1
    }
  }
  dict keys $pins
}

# Hold endpoints under the margin get a buffer in front of the pin, round by
# round, because the stock hold repair also pads many endpoints that meet it.
proc buffer_hold_endpoints {margin prefix} {
  set count 0
  for {set round 0} {$round < 4} {incr round} {
    set pins [hold_endpoints $margin]
    if {![llength $pins]} break
    foreach pin $pins {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [escape_name $pin]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_$count
      incr count
    }
  }
  return $count
}

# The constraints charge the phase that the chip may leave between the clock
# ports to every path between the domains. A register that launches into the
# other domain with less hold slack than the margin gets delay cells on its
# output, ahead of all its loads, so that one delay serves each of its
# crossing endpoints rather than a buffer in front of each.
proc crossing_hold {pin to} {
  set worst ""
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -path_delay min -from [get_property $pin instance] -to [get_clocks $to] -scene [$scene name]] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

proc crossing_starts {from to margin} {
  set starts [dict create]
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 100000 -endpoint_path_count 100 -slack_max $margin -scene [$scene name]] {
      set start [get_property $path startpoint]
      # An input port timed against the other clock, such as scan_en into
      # the axi_clk flops, is left to the general hold repair.
      if {[$start is_top_level_port]} continue
      dict set starts [get_full_name $start] $start
    }
  }
  dict values $starts
}

proc delay_crossing_sources {margin prefix estimate} {
  set count 0
  foreach {from to} {axi_clk clk clk axi_clk} {
    foreach pin [crossing_starts $from $to $margin] {
      set slack [crossing_hold $pin $to]
      if {$slack eq "" || $slack >= $margin} continue
      set before $slack
      set output $pin
      set delays {}
      for {set added 0} {$added < 6 && $slack < $margin} {incr added} {
        set name ${prefix}_$count
        set delay [insert_buffer -net [get_nets -of_objects $output] -buffer_cell $::env(CROSSING_DELAY_CELL) \
          -buffer_name $name -net_name $name]
        lappend delays $delay
        set output [get_pins -of_objects $delay -filter "direction == output"]
        incr count
        {*}$estimate
        set slack [crossing_hold $pin $to]
      }
      foreach delay $delays { set_dont_touch $delay }
      utl::info FLW 964 [format "%s to %s from %s: hold %.1f ps, %.1f ps after %d delay cells" \
        $from $to [get_full_name $pin] $before $slack $added]
    }
  }
  return $count
}
