module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_BANKS = 6;
  localparam int TIMEOUT = 2000;

  logic         clk;
  logic         rst_n;
  logic         ack_valid;
  logic         ack_ready;
  logic [191:0] ack_desc;
  logic         rate_valid;
  logic         rate_ready;
  logic [63:0]  rate_data;
  logic         axi_clk;
  logic         axi_rst_n;
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [15:0]  scan_out;

  cc_engine #(.NUM_BANKS(NUM_BANKS)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ack_valid   (ack_valid),
    .ack_ready   (ack_ready),
    .ack_desc    (ack_desc),
    .rate_valid  (rate_valid),
    .rate_ready  (rate_ready),
    .rate_data   (rate_data),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // clocks
  // axi_clk turns at every rising edge of clk, in the same process, so that
  // its rising edges fall on every other rising edge of clk.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #470ps;
      clk = !clk;
      if (clk) begin
        axi_clk = !axi_clk;
      end
    end
  end

  // unknown control outputs
  // Outputs are read at the falling edge of clk, where neither clock has an
  // edge. Data and response codes count only while their valid is high.
  bit    checking;
  int    cycle;
  int    unknown_samples;
  int    rate_updates;
  int    axi_responses;
  int    unknown_count [string];
  int    first_cycle [string];
  string first_value [string];

  task automatic flag(string name, string value, bit unknown);
    if (unknown) begin
      unknown_samples++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_cycle[name] = cycle;
        first_value[name] = value;
      end
      unknown_count[name]++;
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      flag("ack_ready", $sformatf("%b", ack_ready), $isunknown(ack_ready));
      flag("rate_valid", $sformatf("%b", rate_valid), $isunknown(rate_valid));
      flag("axi_awready", $sformatf("%b", axi_awready), $isunknown(axi_awready));
      flag("axi_wready", $sformatf("%b", axi_wready), $isunknown(axi_wready));
      flag("axi_arready", $sformatf("%b", axi_arready), $isunknown(axi_arready));
      flag("axi_bvalid", $sformatf("%b", axi_bvalid), $isunknown(axi_bvalid));
      flag("axi_rvalid", $sformatf("%b", axi_rvalid), $isunknown(axi_rvalid));
      flag("axi_bresp", $sformatf("%b", axi_bresp), axi_bvalid === 1'b1 && $isunknown(axi_bresp));
      flag("axi_rresp", $sformatf("%b", axi_rresp), axi_rvalid === 1'b1 && $isunknown(axi_rresp));
      flag("rate_data", $sformatf("%h", rate_data), rate_valid === 1'b1 && $isunknown(rate_data));
      flag("axi_rdata", $sformatf("%h", axi_rdata), axi_rvalid === 1'b1 && $isunknown(axi_rdata));
    end
  end

  final begin
    foreach (unknown_count[name]) begin
      $display("xprop: %s unknown in %0d cycles, first at cycle %0d (%s)", name, unknown_count[name],
               first_cycle[name], first_value[name]);
    end
  end

  // rate output with some back-pressure
  logic [15:0] pressure;

  always @(negedge clk) begin
    if (rate_valid === 1'b1 && rate_ready === 1'b1) begin
      rate_updates++;
    end
    pressure = {pressure[14:0], pressure[15] ^ pressure[13] ^ pressure[12] ^ pressure[10]};
    rate_ready = pressure[1:0] != 2'd0;
  end

  // AXI4-Lite master
  // Inputs change at the falling edge of axi_clk; a ready or valid read there
  // holds until the next rising edge.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    bit address_taken;
    bit data_taken;
    @(negedge axi_clk);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    waited = 0;
    while (axi_awvalid || axi_wvalid) begin
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken = axi_wvalid && axi_wready === 1'b1;
      @(negedge axi_clk);
      if (address_taken) axi_awvalid = 1'b0;
      if (data_taken) axi_wvalid = 1'b0;
      if (++waited > TIMEOUT) $fatal(1, "xprop_tb: write to 0x%03h not taken", address);
    end
    axi_bready = 1'b1;
    waited = 0;
    while (axi_bvalid !== 1'b1) begin
      @(negedge axi_clk);
      if (++waited > TIMEOUT) $fatal(1, "xprop_tb: no write response for 0x%03h", address);
    end
    response = axi_bresp;
    axi_responses++;
    @(negedge axi_clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    bit address_taken;
    @(negedge axi_clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    while (axi_arvalid) begin
      address_taken = axi_arready === 1'b1;
      @(negedge axi_clk);
      if (address_taken) axi_arvalid = 1'b0;
      if (++waited > TIMEOUT) $fatal(1, "xprop_tb: read of 0x%03h not taken", address);
    end
    axi_rready = 1'b1;
    waited = 0;
    while (axi_rvalid !== 1'b1) begin
      @(negedge axi_clk);
      if (++waited > TIMEOUT) $fatal(1, "xprop_tb: no read response for 0x%03h", address);
    end
    data = axi_rdata;
    response = axi_rresp;
    axi_responses++;
    @(negedge axi_clk);
    axi_rready = 1'b0;
  endtask

  // ACK intake
  function automatic logic [191:0] descriptor(input int handle, input int step, input bit nack);
    logic [191:0] value;
    value = '0;
    value[10:0] = 11'(handle);
    value[42:11] = 32'(1000 * step);
    value[74:43] = 32'(500000 + 300 * step);
    value[106:75] = 32'(502000 + 300 * step);
    value[138:107] = 32'(1000 * step + 9000 + 97 * (handle % 7));
    value[146:139] = 8'(handle % 5);
    value[162:147] = 16'(1 + step % 3);
    value[166] = nack;
    return value;
  endfunction

  task automatic send_ack(input logic [191:0] value);
    int waited;
    @(negedge clk);
    ack_desc = value;
    ack_valid = 1'b1;
    waited = 0;
    while (ack_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > TIMEOUT) $fatal(1, "xprop_tb: ACK not taken");
    end
    @(negedge clk);
    ack_valid = 1'b0;
    ack_desc = '0;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // stimulus
  logic [31:0] data;
  logic [1:0]  response;
  bit          taken;

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    ack_valid = 1'b0;
    ack_desc = '0;
    pressure = 16'hACE1;
    rate_ready = 1'b1;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;

    // Both resets have acted once their domains have seen two rising edges:
    // the ready registers clear on the input, the rest on the registered copy.
    repeat (2) @(posedge axi_clk);
    @(negedge clk);
    checking = 1'b1;
    repeat (2) @(negedge axi_clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // idle through the sweep
    wait_clk(400);

    // register accesses
    axi_read(12'h000, data, response);
    axi_write(12'h014, 32'd400, response);
    axi_read(12'h014, data, response);
    axi_read(12'h0F0, data, response);
    axi_write(12'h000, 32'd1, response);
    axi_write(12'h040, 32'h0003_0005, response);
    axi_write(12'h040, 32'h0000_0700, response);

    // ACKs over every bank, one NACK and one out of range
    for (int step = 0; step < 40; step++) begin
      send_ack(descriptor((step * 7) % 64, step, step == 17));
    end
    send_ack(descriptor(1600, 41, 1'b0));
    axi_write(12'h040, 32'h0100_0005, response);
    axi_read(12'h044, data, response);
    wait_clk(100);

    // a one-cycle core reset with operations in flight
    fork
      for (int step = 0; step < 12; step++) begin
        send_ack(descriptor(step * 3, 50 + step, 1'b0));
      end
      begin
        wait_clk(8);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_clk(400);
    for (int step = 0; step < 12; step++) begin
      send_ack(descriptor(step * 5, 70 + step, 1'b0));
    end

    // a one-cycle AXI reset with a read handed over
    @(negedge axi_clk);
    axi_araddr = 12'h060;
    axi_arvalid = 1'b1;
    do begin
      taken = axi_arready === 1'b1;
      @(negedge axi_clk);
    end while (!taken);
    axi_arvalid = 1'b0;
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    @(negedge axi_clk);
    axi_rst_n = 1'b1;
    wait_clk(60);
    axi_read(12'h060, data, response);
    axi_write(12'h010, 32'd9000, response);
    wait_clk(100);

    $display("xprop_tb: done, %0d cycles, %0d rate updates, %0d AXI responses, %0d unknown samples",
             cycle, rate_updates, axi_responses, unknown_samples);
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "xprop_tb: time-out");
  end

endmodule
