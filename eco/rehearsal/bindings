# port of the patch logic   kind     object of the drop's routed layout
clk                         clock    clk
rst_n                       port     rst_n
rst_q_n_n                   output   rst_q_n$_DFF_P_
sweep_busy_n                output   u_sweep.sweep_busy$_SDFFE_PP1P_
state_n[0]                  output   u_regs.state[0]$_SDFFE_PP0P_
state_n[1]                  output   u_regs.state[1]$_SDFFE_PP0P_
state_n[2]                  output   u_regs.state[2]$_SDFFE_PP0P_
toggle_seen_n               output   u_regs.toggle_seen$_DFF_P_
axi_toggle_n                output   u_axi_slave.axi_toggle$_DFF_P_
axi_request_n               output   u_axi_slave.axi_request$_DFFE_PP_
axi_request_write_n         output   u_axi_slave.axi_request_write$_DFFE_PP_
axi_request_address_n[2]    output   u_axi_slave.axi_request_address[2]$_DFFE_PP_
axi_request_address_n[3]    output   u_axi_slave.axi_request_address[3]$_DFFE_PP_
axi_request_address_n[4]    output   u_axi_slave.axi_request_address[4]$_DFFE_PP_
axi_request_address_n[5]    output   u_axi_slave.axi_request_address[5]$_DFFE_PP_
axi_request_address_n[6]    output   u_axi_slave.axi_request_address[6]$_DFFE_PP_
axi_request_address_n[7]    output   u_axi_slave.axi_request_address[7]$_DFFE_PP_
axi_request_address_n[8]    output   u_axi_slave.axi_request_address[8]$_DFFE_PP_
axi_request_address_n[9]    output   u_axi_slave.axi_request_address[9]$_DFFE_PP_
axi_request_address_n[10]   output   u_axi_slave.axi_request_address[10]$_DFFE_PP_
axi_request_address_n[11]   output   u_axi_slave.axi_request_address[11]$_DFFE_PP_
error_drop                  data     u_regs.clk_error$_SDFFE_PP0P_
read_data_drop[0]           data     u_regs.clk_read_data[0]$_SDFFE_PP0P_
read_data_drop[1]           data     u_regs.clk_read_data[1]$_SDFFE_PP0P_
read_data_drop[2]           data     u_regs.clk_read_data[2]$_SDFFE_PP0P_
read_data_drop[3]           data     u_regs.clk_read_data[8]$_SDFFE_PP0P_
error                       drive    u_regs.clk_error$_SDFFE_PP0P_
read_data[0]                drive    u_regs.clk_read_data[0]$_SDFFE_PP0P_
read_data[1]                drive    u_regs.clk_read_data[1]$_SDFFE_PP0P_
read_data[2]                drive    u_regs.clk_read_data[2]$_SDFFE_PP0P_
read_data[3]                drive    u_regs.clk_read_data[8]$_SDFFE_PP0P_

# The profile window moves from 0x100 to 0x200: the register block's decode
# sees address bits 8 and 9 exchanged, which maps the new window onto the
# old one and the old window onto undecoded space.
u_axi_slave.axi_request_address[8]$_DFFE_PP_  swap  u_axi_slave.axi_request_address[9]$_DFFE_PP_
