set shift_period 10000.0
set port_driver BUFx2_ASAP7_75t_L
set port_load 5.0

# shift clocks
# Both clock ports run the shift clock at 100 MHz, in phase.
create_clock -name clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk]
create_clock -name axi_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift mode
# scan_en is high for the whole of shift.
set_case_analysis 1 [get_ports scan_en]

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

# every port
set axi_inputs [get_ports {axi_rst_n axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set core_inputs [get_ports {ack_valid ack_desc[*] rate_ready rst_n scan_en scan_in[*]}]
set core_outputs [get_ports {ack_ready rate_valid rate_data[*] scan_out[*]}]
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$axi_edge -max 4000 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 4000 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs
