# Setup repair at placement, so that placed timing shows what the RTL leaves
# rather than what a first placement leaves. Detailed placement follows.
repair_timing_helper -setup

# A level's settings may ask for the buffers between the input ports and the
# logic again after the repair (PLACE_PORT_BUFFERS_AGAIN), since the repair
# can take them out of the paths that it rebuilds. Each input port, other
# than a clock's, whose net reaches anything but one buffer gets a buffer of
# the cell that the flow puts at the ports, and the port's net is left with
# that buffer alone.
if {[info exists ::env(PLACE_PORT_BUFFERS_AGAIN)] && $::env(PLACE_PORT_BUFFERS_AGAIN)} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set again {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[llength $iterms] == 1 && [string match BUF* [$master getName]]} continue
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
      -buffer_name port_buffer
    lappend again [$bterm getName]
  }
  utl::info FLW 919 "[llength $again] input ports buffered again: [lrange $again 0 9]"
}
