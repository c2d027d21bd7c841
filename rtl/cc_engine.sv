module cc_engine #(
  parameter int NUM_BANKS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [191:0] ack_desc,
  output logic         rate_valid,
  input  logic         rate_ready,
  output logic [63:0]  rate_data,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // chains are stitched in layout
  assign scan_out = '0;

  // registered copy of the core reset
  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // AXI4-Lite slave and registers
  logic        axi_toggle;
  logic        axi_request;
  logic        axi_request_write;
  logic [11:2] axi_request_address;
  logic [31:0] axi_request_data;
  logic [3:0]  axi_request_strobe;
  logic        clk_acknowledge;
  logic        clk_error;
  logic [31:0] clk_read_data;
  logic        clk_up;
  logic        clk_held;

  cc_axi_slave u_axi_slave (
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_n),
    .axi_awaddr          (axi_awaddr),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_bresp           (axi_bresp),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_araddr          (axi_araddr),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_toggle          (axi_toggle),
    .axi_request         (axi_request),
    .axi_request_write   (axi_request_write),
    .axi_request_address (axi_request_address),
    .axi_request_data    (axi_request_data),
    .axi_request_strobe  (axi_request_strobe),
    .clk_acknowledge     (clk_acknowledge),
    .clk_error           (clk_error),
    .clk_read_data       (clk_read_data),
    .clk_up              (clk_up),
    .clk_held            (clk_held),
    .scan_en             (scan_en)
  );

  logic        command_valid;
  logic        command_read;
  logic [10:0] command_handle;
  logic [7:0]  command_hops;
  logic        command_taken;
  logic        command_done;
  logic        parameter_hold;
  logic        pipeline_busy;
  logic        sweep_busy;
  logic        ack_accepted;
  logic        range_dropped;
  logic        decrease_sent;
  logic [23:0] fabric_base;
  logic [15:0] hop_step;
  logic [23:0] target_range;
  logic [23:0] target_alpha;
  logic [23:0] host_target;
  logic [15:0] increase_step;
  logic [11:0] decrease_gain;
  logic [11:0] decrease_cap;
  logic [23:0] window_min;
  logic [23:0] window_max;
  logic [23:0] init_window;
  logic [63:0] state_a_c18;
  logic [63:0] state_b_c18;

  cc_regs #(
    .NUM_BANKS (NUM_BANKS)
  ) u_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rst_q_n             (rst_q_n),
    .scan_en             (scan_en),
    .axi_toggle          (axi_toggle),
    .axi_request         (axi_request),
    .axi_request_write   (axi_request_write),
    .axi_request_address (axi_request_address),
    .axi_request_data    (axi_request_data),
    .axi_request_strobe  (axi_request_strobe),
    .clk_acknowledge     (clk_acknowledge),
    .clk_error           (clk_error),
    .clk_read_data       (clk_read_data),
    .clk_up              (clk_up),
    .clk_held            (clk_held),
    .command_valid       (command_valid),
    .command_read        (command_read),
    .command_handle      (command_handle),
    .command_hops        (command_hops),
    .command_taken       (command_taken),
    .command_done        (command_done),
    .done_state_a        (state_a_c18),
    .done_state_b        (state_b_c18),
    .parameter_hold      (parameter_hold),
    .pipeline_busy       (pipeline_busy),
    .sweep_busy          (sweep_busy),
    .ack_accepted        (ack_accepted),
    .range_dropped       (range_dropped),
    .decrease_sent       (decrease_sent),
    .fabric_base         (fabric_base),
    .hop_step            (hop_step),
    .target_range        (target_range),
    .target_alpha        (target_alpha),
    .host_target         (host_target),
    .increase_step       (increase_step),
    .decrease_gain       (decrease_gain),
    .decrease_cap        (decrease_cap),
    .window_min          (window_min),
    .window_max          (window_max),
    .init_window         (init_window)
  );

  // initialization sweep
  logic [7:0] sweep_row;

  cc_sweep u_sweep (
    .clk        (clk),
    .rst_q_n    (rst_q_n),
    .sweep_busy (sweep_busy),
    .sweep_row  (sweep_row)
  );

  // intake
  logic [NUM_BANKS-1:0] read_request;
  logic [7:0]           read_row;
  logic [1:0]           op_kind_c1;
  logic                 nack_c1;
  logic [31:0]          sent_c1;
  logic [31:0]          remote_receive_c1;
  logic [31:0]          remote_send_c1;
  logic [31:0]          local_receive_c1;
  logic [7:0]           hops_c1;
  logic [15:0]          acked_c1;
  logic [10:0]          handle_c3;
  logic [6:0]           forward_valid;
  logic [6:0][10:0]     forward_handle;
  logic [NUM_BANKS-1:0] write_back;
  logic [7:0]           write_back_row;
  logic                 update_valid;
  logic [10:0]          update_handle;
  logic                 credit_return;

  cc_intake #(
    .NUM_BANKS (NUM_BANKS)
  ) u_intake (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_q_n           (rst_q_n),
    .scan_en           (scan_en),
    .ack_valid         (ack_valid),
    .ack_ready         (ack_ready),
    .ack_desc          (ack_desc),
    .command_valid     (command_valid),
    .command_read      (command_read),
    .command_handle    (command_handle),
    .command_hops      (command_hops),
    .command_taken     (command_taken),
    .command_done      (command_done),
    .parameter_hold    (parameter_hold),
    .pipeline_busy     (pipeline_busy),
    .ack_accepted      (ack_accepted),
    .range_dropped     (range_dropped),
    .sweep_busy        (sweep_busy),
    .credit_return     (credit_return),
    .read_request      (read_request),
    .read_row          (read_row),
    .op_kind_c1        (op_kind_c1),
    .nack_c1           (nack_c1),
    .sent_c1           (sent_c1),
    .remote_receive_c1 (remote_receive_c1),
    .remote_send_c1    (remote_send_c1),
    .local_receive_c1  (local_receive_c1),
    .hops_c1           (hops_c1),
    .acked_c1          (acked_c1),
    .handle_c3         (handle_c3),
    .forward_valid     (forward_valid),
    .forward_handle    (forward_handle),
    .write_back        (write_back),
    .write_back_row    (write_back_row),
    .update_valid      (update_valid),
    .update_handle     (update_handle)
  );

  // banks
  logic [NUM_BANKS-1:0]       capture_valid;
  logic [NUM_BANKS-1:0][63:0] capture_a;
  logic [NUM_BANKS-1:0][63:0] capture_b;

  for (genvar index = 0; index < NUM_BANKS; index++) begin : g_bank
    cc_bank u_bank (
      .clk            (clk),
      .rst_q_n        (rst_q_n),
      .scan_en        (scan_en),
      .read_request   (read_request[index]),
      .read_row       (read_row),
      .sweep_write    (sweep_busy),
      .sweep_row      (sweep_row),
      .write_back     (write_back[index]),
      .write_back_row (write_back_row),
      .write_back_a   (state_a_c18),
      .write_back_b   (state_b_c18),
      .capture_valid  (capture_valid[index]),
      .capture_a      (capture_a[index]),
      .capture_b      (capture_b[index])
    );
  end

  // forwarding select
  logic [63:0]      state_a_c4;
  logic [63:0]      state_b_c4;
  logic [3:0][63:0] forward_a;
  logic [3:0][63:0] forward_b;

  cc_forward #(
    .NUM_BANKS (NUM_BANKS)
  ) u_forward (
    .clk            (clk),
    .capture_valid  (capture_valid),
    .capture_a      (capture_a),
    .capture_b      (capture_b),
    .handle_c3      (handle_c3),
    .forward_valid  (forward_valid),
    .forward_handle (forward_handle),
    .forward_a      (forward_a),
    .forward_b      (forward_b),
    .state_a_c18    (state_a_c18),
    .state_b_c18    (state_b_c18),
    .state_a_c4     (state_a_c4),
    .state_b_c4     (state_b_c4)
  );

  // datapath
  logic [63:11] rate_c17;

  cc_datapath u_datapath (
    .clk               (clk),
    .op_kind_c1        (op_kind_c1),
    .nack_c1           (nack_c1),
    .sent_c1           (sent_c1),
    .remote_receive_c1 (remote_receive_c1),
    .remote_send_c1    (remote_send_c1),
    .local_receive_c1  (local_receive_c1),
    .hops_c1           (hops_c1),
    .acked_c1          (acked_c1),
    .fabric_base       (fabric_base),
    .hop_step          (hop_step),
    .target_range      (target_range),
    .target_alpha      (target_alpha),
    .host_target       (host_target),
    .increase_step     (increase_step),
    .decrease_gain     (decrease_gain),
    .decrease_cap      (decrease_cap),
    .window_min        (window_min),
    .window_max        (window_max),
    .init_window       (init_window),
    .state_a_c4        (state_a_c4),
    .state_b_c4        (state_b_c4),
    .forward_a         (forward_a),
    .forward_b         (forward_b),
    .state_a_c18       (state_a_c18),
    .state_b_c18       (state_b_c18),
    .rate_c17          (rate_c17)
  );

  // rate FIFO
  cc_out_fifo u_out_fifo (
    .clk           (clk),
    .rst_q_n       (rst_q_n),
    .scan_en       (scan_en),
    .push          (update_valid),
    .push_data     ({rate_c17, update_handle}),
    .rate_valid    (rate_valid),
    .rate_ready    (rate_ready),
    .rate_data     (rate_data),
    .credit_return (credit_return),
    .decrease_sent (decrease_sent)
  );

endmodule
