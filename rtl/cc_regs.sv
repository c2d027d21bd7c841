module cc_regs #(
  parameter int NUM_BANKS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_q_n,
  input  logic        scan_en,

  input  logic        axi_toggle,
  input  logic        axi_request,
  input  logic        axi_request_write,
  input  logic [11:2] axi_request_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] axi_request_data,
  input  logic [3:0]  axi_request_strobe,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        clk_acknowledge,
  output logic        clk_error,
  output logic [31:0] clk_read_data,
  output logic        clk_up,
  output logic        clk_held,

  output logic        command_valid,
  output logic        command_read,
  output logic [10:0] command_handle,
  output logic [7:0]  command_hops,
  input  logic        command_taken,
  input  logic        command_done,
  input  logic [63:0] done_state_a,
  input  logic [63:0] done_state_b,
  output logic        parameter_hold,
  input  logic        pipeline_busy,
  input  logic        sweep_busy,

  input  logic        ack_accepted,
  input  logic        range_dropped,
  input  logic        decrease_sent,

  output logic [23:0] fabric_base,
  output logic [15:0] hop_step,
  output logic [23:0] target_range,
  output logic [23:0] target_alpha,
  output logic [23:0] host_target,
  output logic [15:0] increase_step,
  output logic [11:0] decrease_gain,
  output logic [11:0] decrease_cap,
  output logic [23:0] window_min,
  output logic [23:0] window_max,
  output logic [23:0] init_window
);

  localparam int FLOWS = 256 * NUM_BANKS;
  localparam logic [31:0] ID_VALUE = 32'h4343_0100;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 12'(FLOWS), 4'(NUM_BANKS)};

  // word offsets
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CONFIG = 10'h001;
  localparam logic [9:0] FABRIC_BASE = 10'h004;
  localparam logic [9:0] INIT_WINDOW = 10'h00E;
  localparam logic [9:0] FLOW_CMD = 10'h010;
  localparam logic [9:0] FLOW_STATE_A_LO = 10'h011;
  localparam logic [9:0] FLOW_STATE_A_HI = 10'h012;
  localparam logic [9:0] FLOW_STATE_B_LO = 10'h013;
  localparam logic [9:0] FLOW_STATE_B_HI = 10'h014;
  localparam logic [9:0] ACK_COUNT = 10'h018;
  localparam logic [9:0] RANGE_DROPS = 10'h019;
  localparam logic [9:0] DECREASES = 10'h01A;

  // parameter registers, in offset order from FABRIC_BASE
  localparam int PARAMETERS = 11;
  localparam int PARAMETER_WIDTH [PARAMETERS] = '{24, 16, 24, 24, 24, 16, 12, 12, 24, 24, 24};
  localparam logic [23:0] PARAMETER_RESET [PARAMETERS] = '{
    24'd8000, 24'd500, 24'd10000, 24'd5000, 24'd5000, 24'd4096, 24'd3277, 24'd2048, 24'd1, 24'hFF_FFFF, 24'd40960
  };

  typedef enum logic [2:0] {
    IDLE,
    PARAMETER_WAIT,
    PARAMETER_APPLY,
    COMMAND_OFFER,
    COMMAND_RUN,
    REPLY,
    ANSWERED
  } state_t;

  state_t state;

  // axi_clk phase
  // toggle_seen equals axi_toggle in the clk cycle that ends on an axi_clk edge. Values for the slave are
  // loaded only at the edge that opens such a cycle, so each one is held for a whole axi_clk cycle.
  logic toggle_seen;
  logic phase;
  logic launch;

  always_ff @(posedge clk) begin
    toggle_seen <= axi_toggle;
  end

  assign phase = toggle_seen == axi_toggle;
  assign launch = !phase;

  // domain status
  logic crossing_clear;
  logic up;

  assign crossing_clear = !rst_n || !rst_q_n;
  assign up = rst_n && rst_q_n && !sweep_busy;

  // request decode
  logic [9:0]  word;
  logic        parameter_select;
  logic [3:0]  parameter_index;
  logic        listed;
  logic        handle_in_range;
  logic [31:0] read_value;
  logic [31:0] flow_command;
  logic [31:0] ack_count;
  logic [31:0] range_drops;
  logic [31:0] decreases;
  logic [63:0] flow_state_a;
  logic [63:0] flow_state_b;
  logic [23:0] parameter_value [PARAMETERS];

  assign word = axi_request_address;
  assign parameter_select = word >= FABRIC_BASE && word <= INIT_WINDOW;
  assign parameter_index = 4'(word - FABRIC_BASE);
  assign handle_in_range = axi_request_data[10:0] < 11'(FLOWS);

  always_comb begin
    listed = 1'b1;
    read_value = '0;
    if (parameter_select) begin
      for (int index = 0; index < PARAMETERS; index++) begin
        if (parameter_index == 4'(index)) begin
          read_value = {8'd0, parameter_value[index]};
        end
      end
    end else begin
      case (word)
        ID: read_value = ID_VALUE;
        CONFIG: read_value = CONFIG_VALUE;
        FLOW_CMD: begin
              read_value = flow_command;
        end
        FLOW_STATE_A_LO: read_value = flow_state_a[31:0];
        FLOW_STATE_A_HI: read_value = flow_state_a[63:32];
        FLOW_STATE_B_LO: read_value = flow_state_b[31:0];
        FLOW_STATE_B_HI: read_value = flow_state_b[63:32];
        ACK_COUNT: read_value = ack_count;
        RANGE_DROPS: read_value = range_drops;
        DECREASES: read_value = decreases;
        default: listed = 1'b0;
      endcase
    end
  end

  // take a request at a launch edge only
  logic take;
  logic answer_now;
  logic answer_error;
  logic parameter_write;
  logic command_write;

  assign take = launch && state == IDLE && axi_request && up;
  assign parameter_write = axi_request_write && parameter_select;
  assign command_write = axi_request_write && word == FLOW_CMD && handle_in_range;
  assign answer_now = !parameter_write && !command_write;
  assign answer_error = axi_request_write || !listed;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take && parameter_write) begin
            state <= PARAMETER_WAIT;
          end else if (take && command_write) begin
            state <= COMMAND_OFFER;
          end else if (take) begin
            state <= ANSWERED;
          end
        end
        PARAMETER_WAIT: begin
          if (!pipeline_busy) begin
            state <= PARAMETER_APPLY;
          end
        end
        PARAMETER_APPLY: begin
          state <= REPLY;
        end
        COMMAND_OFFER: begin
          if (command_taken) begin
            state <= COMMAND_RUN;
          end
        end
        COMMAND_RUN: begin
          if (command_done) begin
            state <= REPLY;
          end
        end
        REPLY: begin
          if (launch) begin
            state <= ANSWERED;
          end
        end
        ANSWERED: begin
          if (launch && !axi_request) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // values for the slave
  // A reset clears them at once, also away from a launch edge. They then stay at their reset values for the
  // whole sweep, so the slave still samples each value at least once.
  always_ff @(posedge clk) begin
    if (crossing_clear) begin
      clk_acknowledge <= 1'b0;
      clk_error <= 1'b0;
      clk_read_data <= '0;
      clk_up <= 1'b0;
      clk_held <= 1'b0;
    end else if (launch) begin
      clk_up <= up;
      if (take) begin
        clk_held <= 1'b1;
        clk_acknowledge <= answer_now;
        clk_error <= answer_error;
        clk_read_data <= answer_error ? '0 : read_value;
      end else if (state == REPLY) begin
        clk_acknowledge <= 1'b1;
        clk_error <= 1'b0;
        clk_read_data <= '0;
      end else if (state == ANSWERED && !axi_request) begin
        clk_acknowledge <= 1'b0;
        clk_held <= 1'b0;
      end
    end
  end

  // parameter write
  logic parameter_apply;

  assign parameter_apply = state == PARAMETER_APPLY;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      parameter_hold <= 1'b0;
    end else if (take && parameter_write) begin
      parameter_hold <= 1'b1;
    end else if (parameter_apply) begin
      parameter_hold <= 1'b0;
    end
  end

  // one clock gate per byte of every parameter register
  for (genvar index = 0; index < PARAMETERS; index++) begin : gen_parameter
    localparam int WIDTH = PARAMETER_WIDTH[index];
    localparam int BYTES = (WIDTH + 7) / 8;

    logic [WIDTH-1:0] value;

    for (genvar lane = 0; lane < BYTES; lane++) begin : gen_lane
      localparam int LOW = 8 * lane;
      localparam int HIGH = (8 * lane + 7 < WIDTH) ? 8 * lane + 7 : WIDTH - 1;

      logic             enable;
      logic             gated_clk;
      logic [HIGH:LOW]  lane_value;

      assign enable = !rst_q_n
                      || (parameter_apply && parameter_index == 4'(index) && axi_request_strobe[lane]);

      cc_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (!rst_q_n) begin
          lane_value <= PARAMETER_RESET[index][HIGH:LOW];
        end else begin
          lane_value <= axi_request_data[HIGH:LOW];
        end
      end

      assign value[HIGH:LOW] = lane_value;
    end

    assign parameter_value[index] = 24'(value);
  end

  assign fabric_base = parameter_value[0];
  assign hop_step = parameter_value[1][15:0];
  assign target_range = parameter_value[2];
  assign target_alpha = parameter_value[3];
  assign host_target = parameter_value[4];
  assign increase_step = parameter_value[5][15:0];
  assign decrease_gain = parameter_value[6][11:0];
  assign decrease_cap = parameter_value[7][11:0];
  assign window_min = parameter_value[8];
  assign window_max = parameter_value[9];
  assign init_window = parameter_value[10];

  // flow command
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      command_read <= 1'b0;
      command_hops <= '0;
      command_handle <= '0;
    end else if (take && command_write) begin
      command_read <= axi_request_data[24];
      command_hops <= axi_request_data[23:16];
      command_handle <= axi_request_data[10:0];
    end
  end

  assign flow_command = {7'd0, command_read, command_hops, 5'd0, command_handle};

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      command_valid <= 1'b0;
    end else if (take && command_write) begin
      command_valid <= 1'b1;
    end else if (command_taken) begin
      command_valid <= 1'b0;
    end
  end

  // state words of the last flow read
  logic capture;
  logic capture_enable;
  logic capture_clk;

  assign capture = state == COMMAND_RUN && command_done && command_read;
  assign capture_enable = !rst_q_n || capture;

  cc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_q_n) begin
      flow_state_a <= '0;
      flow_state_b <= '0;
    end else begin
      flow_state_a <= done_state_a;
      flow_state_b <= done_state_b;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      ack_count <= '0;
      range_drops <= '0;
      decreases <= '0;
    end else begin
      ack_count <= ack_count + 32'(ack_accepted);
      range_drops <= range_drops + 32'(range_dropped);
      decreases <= decreases + 32'(decrease_sent);
    end
  end

  // The assertions check functional operation from a reset on. Scan shift does not keep it (clock gates open,
  // SRAM chip enables low, both clocks in phase), so they are off while scan_en is 1 and at the first edge after
  // it, whose past is the shift's.

  // crossing rules
  logic [35:0] crossing;

  assign crossing = {clk_acknowledge, clk_error, clk_read_data, clk_up, clk_held};

  assert property (@(posedge clk) disable iff (crossing_clear || scan_en) !$past(scan_en) && $changed(crossing) |-> phase || $past(crossing_clear));
  assert property (@(posedge clk) disable iff (crossing_clear || scan_en) !$past(scan_en) && clk_acknowledge |-> clk_held);
  assert property (@(posedge clk) disable iff (crossing_clear || scan_en)
                   !$past(scan_en) && state == IDLE && $past(state != IDLE) |-> $past(launch && !axi_request) || $past(!rst_q_n));
  assert property (@(posedge clk) disable iff (crossing_clear || scan_en) !$past(scan_en) && take |-> !clk_held && !clk_acknowledge);
  assert property (@(posedge clk) disable iff (crossing_clear || scan_en) !$past(scan_en) && command_taken |-> command_valid);
  assert property (@(posedge clk) disable iff (crossing_clear || scan_en) !$past(scan_en) && command_done |-> state == COMMAND_RUN);
  assert property (@(posedge clk) disable iff (scan_en) !rst_q_n |=> sweep_busy);
  assert property (@(posedge clk) disable iff (crossing_clear || scan_en) !$past(scan_en) && parameter_apply |-> parameter_hold && !$past(pipeline_busy));

endmodule
