module cc_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        axi_toggle,
  output logic        axi_request,
  output logic        axi_request_write,
  output logic [11:2] axi_request_address,
  output logic [31:0] axi_request_data,
  output logic [3:0]  axi_request_strobe,
  input  logic        clk_acknowledge,
  input  logic        clk_error,
  input  logic [31:0] clk_read_data,
  input  logic        clk_up,
  input  logic        clk_held,
  // scan shift enable, read by the assertions only
  input  logic        scan_en
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic axi_rst_q_n;
  logic ready_clear;

  always_ff @(posedge axi_clk) begin
    axi_rst_q_n <= axi_rst_n;
  end

  assign ready_clear = !axi_rst_n || !axi_rst_q_n;

  // phase reference for the clk domain
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_q_n) begin
      axi_toggle <= 1'b0;
    end else begin
      axi_toggle <= !axi_toggle;
    end
  end

  // channel handshakes
  logic write_address_fire;
  logic write_data_fire;
  logic read_address_fire;
  logic write_response_fire;
  logic read_response_fire;

  assign write_address_fire = axi_awvalid && axi_awready;
  assign write_data_fire = axi_wvalid && axi_wready;
  assign read_address_fire = axi_arvalid && axi_arready;
  assign write_response_fire = axi_bvalid && axi_bready;
  assign read_response_fire = axi_rvalid && axi_rready;

  // channel buffers, each freed when its transaction has been answered
  logic        write_address_full;
  logic        write_data_full;
  logic        read_address_full;
  logic        write_address_full_next;
  logic        write_data_full_next;
  logic        read_address_full_next;
  logic [11:2] write_address;
  logic [11:2] read_address;

  assign write_address_full_next = (write_address_full && !write_response_fire) || write_address_fire;
  assign write_data_full_next = (write_data_full && !write_response_fire) || write_data_fire;
  assign read_address_full_next = (read_address_full && !read_response_fire) || read_address_fire;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_q_n) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      read_address_full <= 1'b0;
    end else begin
      write_address_full <= write_address_full_next;
      write_data_full <= write_data_full_next;
      read_address_full <= read_address_full_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_address_fire) begin
      write_address <= axi_awaddr[11:2];
    end
    if (write_data_fire) begin
      axi_request_data <= axi_wdata;
      axi_request_strobe <= axi_wstrb;
    end
    if (read_address_fire) begin
      read_address <= axi_araddr[11:2];
    end
  end

  // wait for a request handed over before the reset
  logic drain;
  logic drain_next;

  assign drain_next = drain && clk_held;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_q_n) begin
      drain <= 1'b1;
    end else begin
      drain <= drain_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ready_clear) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= !drain_next && !write_address_full_next;
      axi_wready <= !drain_next && !write_data_full_next;
      axi_arready <= !drain_next && !read_address_full_next;
    end
  end

  // one transaction at a time, a complete write ahead of a read
  logic idle;
  logic start_write;
  logic start_read;
  logic request_answered;
  logic request_refused;

  assign idle = !axi_request && !axi_bvalid && !axi_rvalid && !clk_held;
  assign start_write = idle && write_address_full && write_data_full;
  assign start_read = idle && read_address_full && !start_write;
  assign request_answered = axi_request && clk_acknowledge;
  assign request_refused = axi_request && !clk_acknowledge && !clk_up;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_q_n) begin
      axi_request <= 1'b0;
    end else if (start_write || start_read) begin
      axi_request <= 1'b1;
    end else if (request_answered || request_refused) begin
      axi_request <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (start_write || start_read) begin
      axi_request_write <= start_write;
    end
    if (start_write) begin
      axi_request_address <= write_address;
    end else if (start_read) begin
      axi_request_address <= read_address;
    end
  end

  // responses, OKAY or SLVERR
  logic write_error;
  logic read_error;
  logic error;

  assign error = !request_answered || clk_error;
  assign axi_bresp = write_error ? SLVERR : OKAY;
  assign axi_rresp = read_error ? SLVERR : OKAY;

  always_ff @(posedge axi_clk) begin
    if (ready_clear) begin
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      if ((request_answered || request_refused) && axi_request_write) begin
        axi_bvalid <= 1'b1;
      end else if (write_response_fire) begin
        axi_bvalid <= 1'b0;
      end
      if ((request_answered || request_refused) && !axi_request_write) begin
        axi_rvalid <= 1'b1;
      end else if (read_response_fire) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_q_n) begin
      write_error <= 1'b0;
      read_error <= 1'b0;
      axi_rdata <= '0;
    end else if (request_answered || request_refused) begin
      if (axi_request_write) begin
        write_error <= error;
      end else begin
        read_error <= error;
        axi_rdata <= request_answered ? clk_read_data : '0;
      end
    end
  end

  // The assertions check functional operation from a reset on. Scan shift does not keep it (clock gates open,
  // SRAM chip enables low, both clocks in phase), so they are off while scan_en is 1 and at the first edge after
  // it, whose past is the shift's.

  // crossing rules
  assert property (@(posedge axi_clk) disable iff (ready_clear || scan_en) !$past(scan_en) && clk_acknowledge |-> clk_held);
  assert property (@(posedge axi_clk) disable iff (ready_clear || scan_en) !$past(scan_en) && $rose(axi_request) |-> $past(!clk_held));
  assert property (@(posedge axi_clk) disable iff (ready_clear || scan_en) !$past(scan_en) && $fell(axi_request) |-> $past(clk_acknowledge || !clk_up || !axi_rst_q_n));
  assert property (@(posedge axi_clk) disable iff (ready_clear || scan_en) !$past(scan_en) && axi_request && $past(axi_request)
                   |-> $stable(axi_request_address) && $stable(axi_request_data) && $stable(axi_request_strobe)
                       && $stable(axi_request_write));
  assert property (@(posedge axi_clk) disable iff (ready_clear || scan_en) !$past(scan_en) && axi_bvalid |-> !axi_rvalid);
  assert property (@(posedge axi_clk) disable iff (ready_clear || scan_en) !$past(scan_en) && axi_bvalid && !axi_bready |=> axi_bvalid && $stable(axi_bresp));
  assert property (@(posedge axi_clk) disable iff (ready_clear || scan_en) !$past(scan_en) && axi_rvalid && !axi_rready
                   |=> axi_rvalid && $stable(axi_rresp) && $stable(axi_rdata));

endmodule
