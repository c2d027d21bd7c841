module cc_bank (
  input  logic        clk,
  input  logic        rst_q_n,
  input  logic        scan_en,

  input  logic        read_request,
  input  logic [7:0]  read_row,

  input  logic        sweep_write,
  input  logic [7:0]  sweep_row,

  input  logic        write_back,
  input  logic [7:0]  write_back_row,
  input  logic [63:0] write_back_a,
  input  logic [63:0] write_back_b,

  output logic        capture_valid,
  output logic [63:0] capture_a,
  output logic [63:0] capture_b
);

  localparam logic [63:0] SWEEP_A = {8'd0, 8'd0, 24'd40960, 24'd40960};
  localparam logic [63:0] SWEEP_B = 64'd0;

  // write-back queue
  // The intake holds a bank at 4 pending writes, and each read that blocks the
  // port belongs to one of them, so at most 2 writes ever wait here.
  localparam int DEPTH = 2;

  logic [DEPTH-1:0]         entry_valid;
  logic [DEPTH-1:0][135:0]  entry_word;
  logic                     head;
  logic                     tail;
  logic               queued;
  logic               push;
  logic               pop;
  logic [135:0]       head_word;

  assign queued = |entry_valid;
  assign pop = queued && !read_request;
  assign push = write_back && (queued || read_request);
  assign head_word = entry_word[head];

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (push && tail == 1'(index)) begin
          entry_valid[index] <= 1'b1;
        end else if (pop && head == 1'(index)) begin
          entry_valid[index] <= 1'b0;
        end
      end
      if (push) begin
        tail <= !tail;
      end
      if (pop) begin
        head <= !head;
      end
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         enable;
    logic         gated_clk;
    logic [135:0] word;

    assign enable = push && tail == 1'(index);

    cc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= {write_back_row, write_back_a, write_back_b};
    end

    assign entry_word[index] = word;
  end

  // SRAM input registers
  // a read takes the port, else the oldest queued write, else an arriving write-back that passes the
  // queue, else the sweep
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_data_a;
  logic [63:0] sram_data_b;
  logic [63:0] read_a;
  logic [63:0] read_b;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= read_request || queued || write_back || sweep_write;
      sram_write <= !read_request && (queued || write_back || sweep_write);
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      sram_address <= read_row;
    end else if (queued) begin
      sram_address <= head_word[135:128];
    end else if (write_back) begin
      sram_address <= write_back_row;
    end else begin
      sram_address <= sweep_row;
    end
    if (queued) begin
      sram_data_a <= head_word[127:64];
      sram_data_b <= head_word[63:0];
    end else if (write_back) begin
      sram_data_a <= write_back_a;
      sram_data_b <= write_back_b;
    end else begin
      sram_data_a <= SWEEP_A;
      sram_data_b <= SWEEP_B;
    end
  end

  cc_sram u_sram_a (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_data_a),
    .read_data    (read_a)
  );

  cc_sram u_sram_b (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_data_b),
    .read_data    (read_b)
  );

  // read in flight
  logic       read_c2;
  logic [7:0] read_row_c2;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      read_c2 <= 1'b0;
    end else begin
      read_c2 <= sram_enable && !sram_write;
    end
  end

  always_ff @(posedge clk) begin
    read_row_c2 <= sram_address;
  end

  // merge with the newest write not yet in the SRAM
  // a write that left the queue at the edge of the read's SRAM access still sits in the input registers,
  // older than every queued entry, so a queue match overrides it
  logic         queue_hit;
  logic [127:0] queue_word;
  logic         input_hit;
  logic         merge_hit;
  logic [127:0] merge_word;

  always_comb begin
    queue_hit = 1'b0;
    queue_word = head_word[127:0];
    for (int age = 0; age < DEPTH; age++) begin
      if (entry_valid[1'(head + 1'(age))] && entry_word[1'(head + 1'(age))][135:128] == read_row_c2) begin
        queue_hit = 1'b1;
        queue_word = entry_word[1'(head + 1'(age))][127:0];
      end
    end
  end

  assign input_hit = sram_enable && sram_write && sram_address == read_row_c2;
  assign merge_hit = queue_hit || input_hit;
  assign merge_word = queue_hit ? queue_word : {sram_data_a, sram_data_b};

  // read capture
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_c2;
    end
  end

  always_ff @(posedge clk) begin
    if (read_c2) begin
      capture_a <= merge_hit ? merge_word[127:64] : read_a;
      capture_b <= merge_hit ? merge_word[63:0] : read_b;
    end
  end

  // The assertions check functional operation from a reset on. Scan shift does not keep it (clock gates open,
  // SRAM chip enables low, both clocks in phase), so they are off while scan_en is 1 and at the first edge after
  // it, whose past is the shift's.
  queue_overflow: assert property (@(posedge clk) disable iff (!rst_q_n || scan_en) !$past(scan_en) && push |-> !(&entry_valid));
  port_conflict: assert property (@(posedge clk) disable iff (!rst_q_n || scan_en)
                                 !$past(scan_en) |-> !(read_request && sweep_write));

endmodule
