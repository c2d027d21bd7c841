# The layout flow reads this file alone: the functional mode with scan_en left
# free, so that placement and repair also time the shift paths into the scan
# inputs and pad them for hold. For sign-off, func.sdc sources this file and
# holds scan_en low, and shift.sdc holds it high with its own clocks and budgets.

set clk_period 941.176
set axi_period 1882.352
set port_driver BUFx2_ASAP7_75t_L
set port_load 5.0

# core clock
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]

# AXI4-Lite clock
# axi_clk is divided by two from the source of clk outside the block and rises
# with every other clk edge. Both are ideal clocks on their own ports with
# edges at 0, so every path between them is timed at one clk period.
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# phase between the clock ports
# The chip may deliver axi_clk up to 30 ps ahead of or behind clk, at every
# corner, skew and jitter included. Every check between the two clocks carries
# that on top of the uncertainty above, in both directions.
set port_phase 30
foreach {from to} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {28 + $port_phase}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {8 + $port_phase}]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays and its setup and hold
# checks carry 10%. Both check derates are above 1 because the timer applies
# the early one to hold and the late one to setup.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_*]

# drivers and loads
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

source /opt/signoff/sdc.tcl

# transport engine and scheduler
set ack_inputs [get_ports {ack_valid ack_desc[*]}]
set ack_outputs [get_ports {ack_ready}]
set rate_inputs [get_ports {rate_ready}]
set rate_outputs [get_ports {rate_valid rate_data[*]}]
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 376 [concat $ack_inputs $rate_inputs]
set_input_delay {*}$core_edge -min 0 [concat $ack_inputs $rate_inputs]
set_output_delay {*}$core_edge -max 376 [concat $ack_outputs $rate_outputs]
set_output_delay {*}$core_edge -min 0 [concat $ack_outputs $rate_outputs]

# AXI4-Lite, with the reset of its domain
set axi_inputs [get_ports {axi_rst_n axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set axi_edge [at_mean_arrival axi_clk]
set_input_delay {*}$axi_edge -max 940 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 940 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# core reset and scan
set other_inputs [get_ports {rst_n scan_en scan_in[*]}]
set other_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_edge -max 376 $other_inputs
set_input_delay {*}$core_edge -min 0 $other_inputs
set_output_delay {*}$core_edge -max 376 $other_outputs
set_output_delay {*}$core_edge -min 0 $other_outputs
