module cc_out_fifo (
  input  logic        clk,
  input  logic        rst_q_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] push_data,

  output logic        rate_valid,
  input  logic        rate_ready,
  output logic [63:0] rate_data,

  output logic        credit_return,
  output logic        decrease_sent
);

  // 23 entries behind the output register, which is the head
  localparam int DEPTH = 23;

  logic             take;
  logic             head_open;
  logic             stored;
  logic             head_load;
  logic             store_push;
  logic             store_pop;
  logic [4:0]       count;
  logic [4:0]       read_pointer;
  logic [4:0]       write_pointer;
  logic [DEPTH-1:0][63:0] entry;

  assign take = rate_valid && rate_ready;
  assign head_open = !rate_valid || take;
  assign stored = count != 5'd0;
  assign head_load = head_open && (stored || push);
  assign store_pop = head_open && stored;
  assign store_push = push && (stored || !head_open);

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      rate_valid <= 1'b0;
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      rate_valid <= head_load || !head_open;
      count <= count + 5'(store_push) - 5'(store_pop);
      if (store_pop) begin
        read_pointer <= (read_pointer == 5'(DEPTH - 1)) ? 5'd0 : read_pointer + 5'd1;
      end
      if (store_push) begin
        write_pointer <= (write_pointer == 5'(DEPTH - 1)) ? 5'd0 : write_pointer + 5'd1;
      end
    end
  end

  // output register
  logic        head_clk;
  logic [63:0] stored_word;

  always_comb begin
    stored_word = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer == 5'(index)) begin
        stored_word = entry[index];
      end
    end
  end

  cc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    rate_data <= stored ? stored_word : push_data;
  end

  // entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        enable;
    logic        gated_clk;
    logic [63:0] word;

    assign enable = store_push && write_pointer == 5'(index);

    cc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= push_data;
    end

    assign entry[index] = word;
  end

  // returns to the intake and the decrease counter
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      credit_return <= 1'b0;
      decrease_sent <= 1'b0;
    end else begin
      credit_return <= take;
      decrease_sent <= take && rate_data[53];
    end
  end

  // The assertions check functional operation from a reset on. Scan shift does not keep it (clock gates open,
  // SRAM chip enables low, both clocks in phase), so they are off while scan_en is 1 and at the first edge after
  // it, whose past is the shift's.
  fifo_overflow: assert property (@(posedge clk) disable iff (!rst_q_n || scan_en)
                                  !$past(scan_en) && store_push && count == 5'(DEPTH) |-> store_pop);

endmodule
