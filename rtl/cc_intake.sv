module cc_intake #(
  parameter int NUM_BANKS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_q_n,
  // scan shift enable, read by the assertions only
  input  logic                  scan_en,

  input  logic                  ack_valid,
  output logic                  ack_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [191:0]          ack_desc,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                  command_valid,
  input  logic                  command_read,
  input  logic [10:0]           command_handle,
  input  logic [7:0]            command_hops,
  output logic                  command_taken,
  output logic                  command_done,
  input  logic                  parameter_hold,
  output logic                  pipeline_busy,
  output logic                  ack_accepted,
  output logic                  range_dropped,

  input  logic                  sweep_busy,
  input  logic                  credit_return,

  output logic [NUM_BANKS-1:0]  read_request,
  output logic [7:0]            read_row,

  output logic [1:0]            op_kind_c1,
  output logic                  nack_c1,
  output logic [31:0]           sent_c1,
  output logic [31:0]           remote_receive_c1,
  output logic [31:0]           remote_send_c1,
  output logic [31:0]           local_receive_c1,
  output logic [7:0]            hops_c1,
  output logic [15:0]           acked_c1,

  output logic [10:0]           handle_c3,
  output logic [6:0]            forward_valid,
  output logic [6:0][10:0]      forward_handle,

  output logic [NUM_BANKS-1:0]  write_back,
  output logic [7:0]            write_back_row,
  output logic                  update_valid,
  output logic [10:0]           update_handle
);

  localparam int FLOWS = 256 * NUM_BANKS;
  localparam int RESERVATIONS = 24;
  localparam logic [1:0] ACK = 2'd0;
  localparam logic [1:0] INIT = 2'd1;
  localparam logic [1:0] READ = 2'd2;

  typedef struct packed {
    logic        nack;
    logic [15:0] acked;
    logic [7:0]  hops;
    logic [31:0] local_receive;
    logic [31:0] remote_send;
    logic [31:0] remote_receive;
    logic [31:0] sent;
    logic [10:0] handle;
  } descriptor_t;

  // skid buffer and descriptor register
  descriptor_t incoming;
  descriptor_t skid;
  descriptor_t desc;
  logic        skid_valid;
  logic        desc_valid;
  logic        accept;
  logic        desc_leave;
  logic        desc_open;
  logic        desc_fill;
  logic        skid_fill;
  logic        skid_valid_next;

  assign incoming = {ack_desc[166], ack_desc[162:0]};
  assign accept = ack_valid && ack_ready;
  assign desc_open = !desc_valid || desc_leave;
  assign desc_fill = desc_open && (skid_valid || accept);
  assign skid_fill = accept;
  assign skid_valid_next = (skid_valid || accept) && !desc_open;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      desc_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (desc_open) begin
        desc_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_fill) begin
      desc <= skid_valid ? skid : incoming;
    end
    if (skid_fill) begin
      skid <= incoming;
    end
  end

  // ready register
  // cleared by the raw reset too, so that no ACK is taken at the edge at which the copy resets the logic
  // behind it
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_q_n) begin
      ack_ready <= 1'b0;
    end else begin
      ack_ready <= !sweep_busy && !skid_valid_next;
    end
  end

  // bank = handle mod NUM_BANKS, row = handle div NUM_BANKS
  // the handle splits into 32 x high + low, and each part gives a one-hot residue and a quotient from
  // constant tables. both results are needed in cycle 0, so the bank comes from pairs of residues in two
  // gate levels and the row adds only three bits, with the upper five bits and their increment tabled
  function automatic logic [NUM_BANKS+7:0] locate(input logic [10:0] handle);
    logic [NUM_BANKS-1:0] high_residue;
    logic [NUM_BANKS-1:0] low_residue;
    logic [7:0]           high_quotient;
    logic [4:0]           high_quotient_next;
    logic [2:0]           low_quotient;
    logic [NUM_BANKS-1:0] select;
    logic                 carry;
    logic [3:0]           low_row;

    high_residue = '0;
    high_quotient = '0;
    high_quotient_next = '0;
    for (int value = 0; value < 64; value++) begin
      if (handle[10:5] == 6'(value)) begin
        high_residue = NUM_BANKS'(1) << ((32 * value) % NUM_BANKS);
        high_quotient = 8'((32 * value) / NUM_BANKS);
        high_quotient_next = 5'((32 * value) / NUM_BANKS / 8 + 1);
      end
    end
    low_residue = '0;
    low_quotient = '0;
    for (int value = 0; value < 32; value++) begin
      if (handle[4:0] == 5'(value)) begin
        low_residue = NUM_BANKS'(1) << (value % NUM_BANKS);
        low_quotient = 3'(value / NUM_BANKS);
      end
    end
    select = '0;
    carry = 1'b0;
    for (int high = 0; high < NUM_BANKS; high++) begin
      for (int low = 0; low < NUM_BANKS; low++) begin
        if (high_residue[high] && low_residue[low]) begin
          select[(high + low) % NUM_BANKS] = 1'b1;
          carry = carry || (high + low >= NUM_BANKS);
        end
      end
    end
    low_row = {1'b0, high_quotient[2:0]} + {1'b0, low_quotient} + {3'd0, carry};
    return {select, low_row[3] ? high_quotient_next : high_quotient[7:3], low_row[2:0]};
  endfunction

  // flow command
  // taken on the rising edge of command_valid only, because the offer stays up for a cycle after
  // command_taken
  logic                 command_offered;
  logic                 command_pending;
  logic                 command_load;
  logic                 command_read_q;
  logic [10:0]          command_handle_q;
  logic [7:0]           command_hops_q;
  logic [NUM_BANKS-1:0] command_bank_select;
  logic [7:0]           command_row;
  logic                 issue_command;

  assign command_load = command_valid && !command_offered;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      command_offered <= 1'b0;
      command_pending <= 1'b0;
    end else begin
      command_offered <= command_valid;
      if (command_load) begin
        command_pending <= 1'b1;
      end else if (issue_command) begin
        command_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_load) begin
      command_read_q <= command_read;
      command_handle_q <= command_handle;
      command_hops_q <= command_hops;
      {command_bank_select, command_row} <= locate(command_handle);
    end
  end

  // candidate operation: a pending command goes before the ACK
  logic                 desc_in_range;
  logic                 candidate_valid;
  logic                 candidate_update;
  logic [10:0]          candidate_handle;
  logic [NUM_BANKS-1:0] desc_bank_select;
  logic [7:0]           desc_row;
  logic [NUM_BANKS-1:0] bank_select;
  logic [7:0]           row;
  logic [2:0]           bank;

  assign desc_in_range = desc.handle < 11'(FLOWS);
  assign {desc_bank_select, desc_row} = locate(desc.handle);
  assign candidate_valid = command_pending || (desc_valid && desc_in_range);
  assign candidate_update = !command_pending || !command_read_q;
  assign candidate_handle = command_pending ? command_handle_q : desc.handle;
  assign bank_select = command_pending ? command_bank_select : desc_bank_select;
  assign row = command_pending ? command_row : desc_row;

  always_comb begin
    bank = '0;
    for (int index = 0; index < NUM_BANKS; index++) begin
      if (bank_select[index]) begin
        bank = 3'(index);
      end
    end
  end

  // operation history, cycles 1 to 19
  logic [19:1] stage_valid;
  logic [10:0] stage_handle [1:19];
  logic [2:0]  stage_bank [1:18];
  logic [7:0]  stage_row [1:18];
  logic [1:0]  stage_kind [1:18];
  logic        issue;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[18:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_handle[1] <= candidate_handle;
    stage_bank[1] <= bank;
    stage_row[1] <= row;
    stage_kind[1] <= command_pending ? (command_read_q ? READ : INIT) : ACK;
    for (int cycle = 2; cycle <= 19; cycle++) begin
      stage_handle[cycle] <= stage_handle[cycle - 1];
    end
    for (int cycle = 2; cycle <= 18; cycle++) begin
      stage_bank[cycle] <= stage_bank[cycle - 1];
      stage_row[cycle] <= stage_row[cycle - 1];
      stage_kind[cycle] <= stage_kind[cycle - 1];
    end
  end

  // same flow in the previous 9 cycles
  logic [9:1] same_flow;

  for (genvar cycle = 1; cycle <= 9; cycle++) begin : g_same_flow
    assign same_flow[cycle] = stage_valid[cycle] && stage_handle[cycle] == candidate_handle;
  end

  // writes issued to each bank and not yet at its SRAM port
  // a write arrives at edge 19 after issue and moves to the SRAM input registers, oldest first, at the
  // first edge that brings no read there, exactly as the bank does
  logic [NUM_BANKS-1:0] bank_full;

  for (genvar index = 0; index < NUM_BANKS; index++) begin : g_pending
    logic       arrive;
    logic       leave;
    logic [2:0] queued;
    logic [2:0] pending;

    assign arrive = write_back[index];
    assign leave = !read_request[index] && (queued != 3'd0 || arrive);
    assign bank_full[index] = pending == 3'd4;

    always_ff @(posedge clk) begin
      if (!rst_q_n) begin
        queued <= '0;
        pending <= '0;
      end else begin
        queued <= queued + 3'(arrive) - 3'(leave);
        pending <= pending + 3'(read_request[index]) - 3'(leave);
      end
    end
  end

  // rate FIFO entries reserved at issue
  logic       credit_return_q;
  logic [4:0] reserved;
  logic       fifo_full;

  assign fifo_full = reserved == 5'(RESERVATIONS);

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      credit_return_q <= 1'b0;
      reserved <= '0;
    end else begin
      credit_return_q <= credit_return;
      reserved <= reserved + 5'(issue && candidate_update) - 5'(credit_return_q);
    end
  end

  // issue
  logic parameter_hold_q;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      parameter_hold_q <= 1'b0;
    end else begin
      parameter_hold_q <= parameter_hold;
    end
  end

  assign issue = candidate_valid
                 && !(|same_flow)
                 && !(|(bank_select & bank_full))
                 && !(candidate_update && fifo_full)
                 && !parameter_hold_q
                 && !sweep_busy;
  assign issue_command = issue && command_pending;
  assign desc_leave = desc_valid && (!desc_in_range || (issue && !command_pending));

  assign read_request = issue ? bank_select : '0;
  assign read_row = row;

  // datapath inputs for cycle 1
  assign op_kind_c1 = stage_kind[1];

  always_ff @(posedge clk) begin
    nack_c1 <= desc.nack && !command_pending;
    sent_c1 <= desc.sent;
    remote_receive_c1 <= desc.remote_receive;
    remote_send_c1 <= desc.remote_send;
    local_receive_c1 <= desc.local_receive;
    hops_c1 <= command_pending ? command_hops_q : desc.hops;
    acked_c1 <= desc.acked;
  end

  // parameter hold
  // busy while an operation is in cycles 1 to 13, or one could still issue because the hold is low
  logic waiting;

  assign waiting = desc_valid || skid_valid || accept || command_pending || command_valid;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      pipeline_busy <= 1'b0;
    end else begin
      pipeline_busy <= issue || (|stage_valid[12:1]) || (waiting && !parameter_hold);
    end
  end

  // pulses to the registers
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      command_taken <= 1'b0;
      ack_accepted <= 1'b0;
      range_dropped <= 1'b0;
    end else begin
      command_taken <= issue_command;
      ack_accepted <= accept;
      range_dropped <= desc_valid && !desc_in_range;
    end
  end

  // taps for forwarding, write-back and the rate FIFO
  assign handle_c3 = stage_handle[3];

  for (genvar index = 0; index < 7; index++) begin : g_forward
    assign forward_valid[index] = stage_valid[13 + index];
    assign forward_handle[index] = stage_handle[13 + index];
  end

  for (genvar index = 0; index < NUM_BANKS; index++) begin : g_write_back
    assign write_back[index] = stage_valid[18] && stage_bank[18] == 3'(index);
  end

  assign write_back_row = stage_row[18];
  assign update_valid = stage_valid[17] && stage_kind[17] != READ;
  assign update_handle = stage_handle[17];
  assign command_done = stage_valid[18] && stage_kind[18] != ACK;

  // two operations on one flow never share the loop
  logic [13:5] loop_same_flow;

  for (genvar cycle = 5; cycle <= 13; cycle++) begin : g_loop_same_flow
    assign loop_same_flow[cycle] = stage_valid[cycle] && stage_handle[cycle] == stage_handle[4];
  end

  // The assertions check functional operation from a reset on. Scan shift does not keep it (clock gates open,
  // SRAM chip enables low, both clocks in phase), so they are off while scan_en is 1 and at the first edge after
  // it, whose past is the shift's.
  same_flow_spacing: assert property (@(posedge clk) disable iff (!rst_q_n || scan_en)
                                      !$past(scan_en) && stage_valid[4] |-> !(|loop_same_flow));

endmodule
