set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} { return [list $port] }
    if {[regexp "^$name\\\[(\\d+)\\\]\$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} { utl::error FLW 901 "port $name not found" }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc edge_order {block names} {
  set pins {}
  foreach name $names { lappend pins {*}[port_bits $block $name] }
  return $pins
}

# south edge, transport engine order from the west
set south [edge_order $block {ack_valid ack_ready ack_desc rate_valid rate_ready rate_data}]
set south_layer M5
set margin 3.0
set pitch [expr {($die_right - $die_left - 2 * $margin) / ([llength $south] - 1)}]
set x [expr {$die_left + $margin}]
foreach pin $south {
  place_pin -pin_name $pin -layer $south_layer -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# north edge, centred over the AXI slave
# Clocks and resets sit in the middle, between the write and read channels.
set north [edge_order $block {
  scan_en scan_in
  axi_awaddr axi_awvalid axi_awready axi_wdata axi_wstrb axi_wvalid axi_wready axi_bresp axi_bvalid axi_bready
  clk axi_clk rst_n axi_rst_n
  axi_araddr axi_arvalid axi_arready axi_rdata axi_rresp axi_rvalid axi_rready
  scan_out}]
set north_layer M7
set pitch 0.768
set x [expr {($die_left + $die_right - $pitch * ([llength $north] - 1)) / 2}]
foreach pin $north {
  place_pin -pin_name $pin -layer $north_layer -location [list $x $die_top] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

set placed [expr {[llength $south] + [llength $north]}]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 902 "$placed pins placed of [llength [$block getBTerms]] ports"
}
