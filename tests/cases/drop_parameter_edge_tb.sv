// one ACK offered at every offset from a parameter write, to meet the write's apply edge
module edge_tb;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic ack_valid = 1'b0;
  logic ack_ready;
  logic [191:0] ack_desc = '0;
  logic rate_valid;
  logic [63:0] rate_data;
  logic [11:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic [11:0] axi_araddr = '0;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic [15:0] scan_out;
  int issued_at_apply = 0;
  int writes = 0;

  // rising edges of axi_clk on every other rising edge of clk
  initial begin
    forever begin
      #0.5 clk = 1'b1;
      axi_clk = 1'b1;
      #0.5 clk = 1'b0;
      #0.5 clk = 1'b1;
      axi_clk = 1'b0;
      #0.5 clk = 1'b0;
    end
  end

  cc_engine dut (
    .clk (clk), .rst_n (rst_n), .ack_valid (ack_valid), .ack_ready (ack_ready), .ack_desc (ack_desc),
    .rate_valid (rate_valid), .rate_ready (1'b1), .rate_data (rate_data),
    .axi_clk (axi_clk), .axi_rst_n (axi_rst_n),
    .axi_awaddr (axi_awaddr), .axi_awvalid (axi_awvalid), .axi_awready (axi_awready),
    .axi_wdata (axi_wdata), .axi_wstrb (axi_wstrb), .axi_wvalid (axi_wvalid), .axi_wready (axi_wready),
    .axi_bresp (axi_bresp), .axi_bvalid (axi_bvalid), .axi_bready (1'b1),
    .axi_araddr (axi_araddr), .axi_arvalid (1'b0), .axi_arready (axi_arready),
    .axi_rdata (axi_rdata), .axi_rresp (axi_rresp), .axi_rvalid (axi_rvalid), .axi_rready (1'b1),
    .scan_en (1'b0), .scan_in (16'd0), .scan_out (scan_out)
  );

  // count issues at an apply edge, seen from outside the assertions, and the edges from each apply to the next issue
  longint cycle = 0;
  longint applied = -1;
  int gap [int];

  always @(posedge clk) begin
    cycle++;
    if (dut.u_regs.parameter_apply && dut.u_intake.issue) issued_at_apply++;
    if (dut.u_regs.parameter_apply) applied = cycle;
    if (dut.u_intake.issue && applied >= 0) begin
      gap[int'(cycle - applied)]++;
      applied = -1;
    end
  end

  task automatic offer_ack(input int handle, input int offset);
    repeat (offset) @(posedge clk);
    #0.1;
    ack_desc = '0;
    ack_desc[10:0] = 11'(handle);
    ack_desc[138:107] = 32'd100000;
    ack_desc[162:147] = 16'd1;
    ack_desc[165:163] = 3'(handle % 8);
    ack_valid = 1'b1;
    do @(posedge clk); while (!ack_ready);
    #0.1;
    ack_valid = 1'b0;
  endtask

  task automatic write_parameter(input logic [11:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    #0.1;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    do @(posedge axi_clk); while (!(axi_awready && axi_wready));
    #0.1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    do @(posedge axi_clk); while (!axi_bvalid);
    writes++;
  endtask

  initial begin
    repeat (8) @(posedge axi_clk);
    #0.1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait (ack_ready);
    for (int offset = 0; offset < 48; offset++) begin
      fork
        write_parameter(12'h010 + 12'(4 * (offset % 2)), 32'd8000 + 32'(offset));
        offer_ack(offset * 7 % 1536, offset);
      join
      repeat (40) @(posedge clk);
    end
    $display("edge_tb: %0d writes, %0d issues at an apply edge", writes, issued_at_apply);
    foreach (gap[g]) $display("edge_tb: first issue %0d edges after the apply edge: %0d times", g, gap[g]);
    $finish;
  end
endmodule
