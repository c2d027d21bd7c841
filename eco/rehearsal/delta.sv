// The rehearsal change as logic beside the drop's routed netlist. Inputs are
// nets of that netlist; the address, state and reset registers give their
// inverted outputs, because the scan flops have only QN. The outputs drive
// the data pins of the answer registers in place of the nets named by the
// *_drop inputs.
module cc_rehearsal_delta (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_q_n_n,
  input  logic        sweep_busy_n,
  input  logic [2:0]  state_n,
  input  logic        toggle_seen_n,
  input  logic        axi_toggle_n,
  input  logic        axi_request_n,
  input  logic        axi_request_write_n,
  input  logic [11:2] axi_request_address_n,
  input  logic        error_drop,
  input  logic [3:0]  read_data_drop,
  output logic        error,
  output logic [3:0]  read_data
);

  logic        rst_q_n;
  logic        sweep_busy;
  logic [2:0]  state;
  logic        launch;
  logic        up;
  logic        take;
  logic [11:2] address;
  logic        status_read;
  logic        profile_apply;
  logic [2:0]  profile_last;
  logic        profile_written;

  assign rst_q_n = !rst_q_n_n;
  assign sweep_busy = !sweep_busy_n;
  assign state = ~state_n;
  assign address = ~axi_request_address_n;

  // a request taken at a launch edge, as the register block takes it
  assign launch = toggle_seen_n != axi_toggle_n;
  assign up = rst_n && rst_q_n && !sweep_busy;
  assign take = launch && state == 3'd0 && !axi_request_n && up;

  // PROFILE_STATUS read
  assign status_read = take && axi_request_write_n && address == 10'h01C;
  assign error = error_drop && !status_read;
  assign read_data = read_data_drop | (status_read ? {profile_written, profile_last} : 4'd0);

  // profile write through the window at 0x200
  assign profile_apply = state == 3'd2 && address[11:8] == 4'h2 && address[4:2] < 3'd5;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      profile_last <= '0;
      profile_written <= 1'b0;
    end else if (profile_apply) begin
      profile_last <= address[7:5];
      profile_written <= 1'b1;
    end
  end

endmodule
