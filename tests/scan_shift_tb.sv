module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic         clock;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         ack_ready;
  logic         rate_valid;
  logic [63:0]  rate_data;
  logic         axi_awready;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;

  // shift mode: both clocks in phase, functional inputs quiet
  cc_engine dut (
    .clk         (clock),
    .rst_n       (1'b1),
    .ack_valid   (1'b0),
    .ack_ready   (ack_ready),
    .ack_desc    (192'd0),
    .rate_valid  (rate_valid),
    .rate_ready  (1'b0),
    .rate_data   (rate_data),
    .axi_clk     (clock),
    .axi_rst_n   (1'b1),
    .axi_awaddr  (12'd0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_araddr  (12'd0),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // 100 MHz
  initial clock = 1'b0;
  always #5 clock = ~clock;

  // One 16-bit LFSR a chain, each from its own seed. No window of 16 bits
  // repeats within 65,535 cycles, so every offset of a chain's output is told
  // apart.
  logic [15:0] lfsr [16];
  int          cycles;
  int          trace;
  string       trace_file;

  function automatic logic [15:0] advance(logic [15:0] state);
    return {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "scan_shift_tb: +cycles=N and +trace=FILE are required");
    end
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", trace_file);
    end

    for (int chain = 0; chain < 16; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h1F35);
      scan_in[chain] = lfsr[chain][0];
    end

    // Each line holds the bits taken at one rising edge and scan_out after it.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      $fdisplay(trace, "%b %b", scan_in, scan_out);
      for (int chain = 0; chain < 16; chain++) begin
        lfsr[chain] = advance(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
      end
    end

    $fclose(trace);
    $finish;
  end

endmodule
