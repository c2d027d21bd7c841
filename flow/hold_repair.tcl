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
