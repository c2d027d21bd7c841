module cc_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cc_model_pkg::*;

  // ports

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
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  cc_engine dut (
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int LATENCY = 19;
  localparam int FLOW_SPACING = 10;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // run control

  string test_name;
  int unsigned seed;
  real period_ns;
  realtime skew;
  longint cycle;
  longint max_cycles;
  int errors;
  int error_limit;
  bit started;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish(0);
    end
  endfunction

  // clocks: axi_clk rises at every other rising edge of clk, and in scan shift both run at 100 MHz in phase
  bit scan_clocks;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    wait (started);
    forever begin
      if (scan_clocks) begin
        axi_clk = 1'b0;
        #5.0;
        cycle++;
        clk = 1'b1;
        axi_clk = 1'b1;
        #5.0;
        clk = 1'b0;
        axi_clk = 1'b0;
      end else begin
        #(period_ns / 2.0);
        cycle++;
        clk = 1'b1;
        axi_clk = ~axi_clk;
        #(period_ns / 2.0);
        clk = 1'b0;
      end
    end
  end

  // test processes act a little after each edge, where no input is sampled
  task automatic clk_step();
    @(posedge clk);
    #(skew);
  endtask

  task automatic axi_step();
    @(posedge axi_clk);
    #(skew);
  endtask

  function automatic bit axi_edge(longint edge_number);
    return edge_number[0];
  endfunction

  // watchdog
  always @(posedge clk) begin
    if (cycle > max_cycles) begin
      $display("ERROR cycle %0d: watchdog, test did not finish", cycle);
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish(0);
    end
  end

  // reference state

  flow_t flows [FLOWS];
  int unsigned ops_accepted [FLOWS];
  int unsigned ops_done [FLOWS];

  // parameter versions: the stream moves from one to the next exactly once
  params_t versions [$];
  longint version_deadline [$];
  int current_version;

  logic [31:0] flow_cmd_reg;
  logic [63:0] state_a_reg;
  logic [63:0] state_b_reg;
  logic [31:0] model_ack_count;
  logic [31:0] model_range_drops;
  logic [31:0] model_decreases;
  bit counters_exact;

  typedef struct {
    logic [191:0] desc;
    longint       accepted;
    int           id;
  } pending_ack_t;

  typedef struct {
    logic [10:0] handle;
    logic [7:0]  hops;
    longint      handshake;
    bit          optional;
    bit          answered;
    int          serial;
  } pending_init_t;

  pending_ack_t expected [$];
  pending_init_t inits [$];
  longint init_matched [int];
  int next_init_serial;

  // per-operation record for timing checks
  longint accept_cycle_of [int];
  longint valid_cycle_of [int];

  int updates_seen;
  int decreases_seen;
  int paced_seen;
  int nacks_seen;

  function automatic params_t newest_params();
    return versions[versions.size() - 1];
  endfunction

  function automatic void reset_model();
    for (int h = 0; h < FLOWS; h++) begin
      flows[h] = sweep_state();
    end
    versions.delete();
    version_deadline.delete();
    versions.push_back(reset_params());
    version_deadline.push_back(-1);
    current_version = 0;
    flow_cmd_reg = '0;
    state_a_reg = '0;
    state_b_reg = '0;
    model_ack_count = '0;
    model_range_drops = '0;
    model_decreases = '0;
    expected.delete();
    // an initialization cut by the reset may still run after the sweep, if it reached the clk domain only then
    foreach (inits[i]) inits[i].optional = 1'b1;
    for (int h = 0; h < FLOWS; h++) ops_done[h] = ops_accepted[h];
  endfunction

  function automatic string update_text(logic [63:0] u);
    return $sformatf("handle %0d window %0d pacing e%0d/m%0d paced %0d init %0d decrease %0d host %0d nack %0d top 0x%0h",
                     u[10:0], u[34:11], u[50:46], u[45:35], u[51], u[52], u[53], u[54], u[55], u[63:56]);
  endfunction

  // ACK driver and the clk-domain monitor

  typedef struct {
    int          handle;
    logic [31:0] sent;
    logic [31:0] remote_receive;
    logic [31:0] remote_send;
    logic [31:0] local_receive;
    int          hops;
    int          packets;
    bit          nack;
  } ack_fields_t;

  typedef struct {
    ack_fields_t fields;
    longint      not_before;
    int          id;
  } planned_ack_t;

  planned_ack_t ack_plan [$];
  int next_ack_id;
  bit ack_shown;
  bit ack_garbage;

  longint rst_first_low;
  longint rst_last_low;
  longint sweep_done;
  bit rst_low_prev;
  bit in_core_reset;
  bit rate_valid_prev;
  bit rate_ready_prev;
  logic [63:0] rate_data_prev;
  longint head_valid_since;
  bit checks_armed;
  longint last_accept;
  int outstanding;
  int outstanding_max;
  int ready_low_cycles;

  typedef struct {
    longint first_low;
    longint done;
  } reset_window_t;

  reset_window_t core_resets [$];

  function automatic int offer_ack(ack_fields_t fields, longint not_before);
    planned_ack_t p;
    p.fields = fields;
    p.not_before = not_before;
    p.id = next_ack_id++;
    ack_plan.push_back(p);
    return p.id;
  endfunction

  function automatic void accept_ack(logic [191:0] desc, int id);
    pending_ack_t a;
    logic [10:0] handle;
    handle = desc[10:0];
    model_ack_count++;
    last_accept = cycle;
    accept_cycle_of[id] = cycle;
    if (handle >= FLOWS) begin
      model_range_drops++;
      return;
    end
    a.desc = desc;
    a.accepted = cycle;
    a.id = id;
    expected.push_back(a);
    ops_accepted[handle]++;
  endfunction

  // choose the parameter version of an operation and check its update
  function automatic bit check_with_versions(logic [63:0] actual, longint issued_after, bit is_init,
                                             logic [191:0] desc, logic [10:0] handle, logic [7:0] hops,
                                             output flow_t next, output logic [63:0] want_first);
    flow_t candidate;
    logic [63:0] want;
    int lowest;
    lowest = current_version;
    for (int v = current_version; v < versions.size(); v++) begin
      if (version_deadline[v] >= 0 && version_deadline[v] < issued_after) lowest = v;
    end
    for (int v = lowest; v < versions.size(); v++) begin
      if (is_init) init_step(versions[v], handle, hops, candidate, want);
      else ack_step(versions[v], flows[handle], desc, candidate, want);
      if (v == lowest) want_first = want;
      if (want == actual) begin
        current_version = v;
        next = candidate;
        want_first = want;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void take_update(logic [63:0] actual, longint first_valid);
    flow_t next;
    logic [63:0] want;
    logic [10:0] handle;
    handle = actual[10:0];
    updates_seen++;
    if (actual[63:56] != 0) fail($sformatf("rate_data[63:56] not zero: %s", update_text(actual)));
    if (actual[52]) begin
      int found;
      found = -1;
      foreach (inits[i]) begin
        if (found < 0 && inits[i].handle == handle) found = i;
      end
      if (found < 0) begin
        fail($sformatf("init update with no flow initialization pending: %s", update_text(actual)));
        return;
      end
      if (!check_with_versions(actual, inits[found].handshake, 1'b1, '0, handle, inits[found].hops, next, want)) begin
        fail($sformatf("init update mismatch\n      expected %s\n      actual   %s", update_text(want), update_text(actual)));
        init_step(versions[current_version], handle, inits[found].hops, next, want);
      end
      init_matched[inits[found].serial] = cycle;
      inits.delete(found);
      flows[handle] = next;
      ops_done[handle]++;
      return;
    end
    if (expected.size() == 0) begin
      fail($sformatf("update with no accepted ACK outstanding: %s", update_text(actual)));
      return;
    end
    begin
      pending_ack_t a;
      logic [10:0] want_handle;
      a = expected.pop_front();
      want_handle = a.desc[10:0];
      valid_cycle_of[a.id] = first_valid;
      if (!check_with_versions(actual, a.accepted, 1'b0, a.desc, want_handle, '0, next, want)) begin
        fail($sformatf("update mismatch for ACK accepted at cycle %0d\n      expected %s\n      actual   %s",
                       a.accepted, update_text(want), update_text(actual)));
        ack_step(versions[current_version], flows[want_handle], a.desc, next, want);
      end
      flows[want_handle] = next;
      ops_done[want_handle]++;
      if (want[53]) model_decreases++;
      if (want[53]) decreases_seen++;
      if (want[51]) paced_seen++;
      if (want[55]) nacks_seen++;
    end
  endfunction

  always @(posedge clk) begin
    bit rst_low_now;
    rst_low_now = !rst_n;

    // ACK handshake
    if (ack_valid && ack_ready) begin
      if (!checks_armed) fail("ACK accepted before the first reset");
      if (ack_plan.size() == 0) fail("handshake with no planned ACK");
      else begin
        accept_ack(ack_desc, ack_plan[0].id);
        void'(ack_plan.pop_front());
      end
      ack_shown = 1'b0;
      ack_valid <= 1'b0;
    end

    // rate handshake, and rate_data held while the scheduler waits
    if (checks_armed && !in_core_reset) begin
      if (rate_valid_prev && !rate_ready_prev && !rst_low_prev) begin
        if (!rate_valid) fail("rate_valid fell before the update was taken");
        else if (rate_data !== rate_data_prev) fail("rate_data changed while rate_valid was high and rate_ready low");
      end
    end
    if (rate_valid && (!rate_valid_prev || (rate_valid_prev && rate_ready_prev))) head_valid_since = cycle;
    if (checks_armed && rate_valid && rate_ready) take_update(rate_data, head_valid_since);
    if (checks_armed && (rate_valid === 1'bx || ack_ready === 1'bx)) fail("rate_valid or ack_ready unknown after reset");

    // occupancy of issued and not yet taken updates
    outstanding = expected.size() + inits.size();
    if (outstanding > outstanding_max) outstanding_max = outstanding;
    if (checks_armed && !in_core_reset && ack_valid && !ack_ready) ready_low_cycles++;

    // core reset: ack_ready falls at the first low edge, rate_valid one cycle later
    if (checks_armed && rst_low_prev && ack_ready) fail("ack_ready high in the cycle after rst_n was sampled low");
    if (rst_low_now) begin
      if (!in_core_reset) begin
        reset_window_t w;
        rst_first_low = cycle;
        w.first_low = cycle;
        w.done = NEVER;
        core_resets.push_back(w);
      end
      in_core_reset = 1'b1;
      rst_last_low = cycle;
    end
    if (rst_low_prev) begin
      reset_model();
      checks_armed = 1'b1;
    end
    if (in_core_reset && checks_armed && rate_valid && cycle > rst_first_low + 1 && !rst_low_now)
      fail("rate_valid high during reset or sweep");
    if (in_core_reset && checks_armed && !rst_low_now && !rst_low_prev) begin
      if (ack_ready) begin
        if (cycle <= rst_last_low + 257) fail($sformatf("ack_ready rose %0d cycles after the last low rst_n edge, before a 256-cycle sweep could end", cycle - rst_last_low));
        in_core_reset = 1'b0;
        sweep_done = cycle;
        core_resets[core_resets.size() - 1].done = cycle;
        $display("info cycle %0d: ack_ready high %0d cycles after the last low rst_n edge", cycle, cycle - rst_last_low);
      end
    end

    rst_low_prev = rst_low_now;
    rate_valid_prev = rate_valid;
    rate_ready_prev = rate_ready;
    rate_data_prev = rate_data;

    // next ACK to show
    if (!ack_shown && ack_plan.size() > 0 && cycle + 1 >= ack_plan[0].not_before) begin
      ack_fields_t f;
      f = ack_plan[0].fields;
      ack_valid <= 1'b1;
      ack_desc <= make_desc(11'(f.handle), f.sent, f.remote_receive, f.remote_send, f.local_receive, 8'(f.hops),
                            16'(f.packets), 3'($urandom), f.nack, 25'($urandom));
      ack_shown = 1'b1;
    end else if (!ack_shown && ack_garbage) begin
      ack_desc <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  // AXI4-Lite master and monitor

  int bready_delay;
  int rready_delay;
  longint axi_cycle;
  bit axi_rst_low_prev;
  bit axi_readys_back;
  longint axi_first_low;
  longint axi_last_low;
  bit in_axi_reset;
  bit expect_ready_rise;
  bit aw_taken;
  bit w_taken;
  bit ar_taken;
  bit bvalid_prev;
  bit bready_prev;
  logic [1:0] bresp_prev;
  bit rvalid_prev;
  bit rready_prev;
  logic [31:0] rdata_prev;
  logic [1:0] rresp_prev;
  longint axi_quiet_from;
  int responses_written;
  int responses_read;

  // what the last axi_clk edge sampled, for the master
  bit aw_fire;
  bit w_fire;
  bit ar_fire;
  bit b_fire;
  bit r_fire;
  bit b_waiting;
  bit r_waiting;
  bit axi_reset_sampled;
  logic [1:0] b_fire_resp;
  logic [1:0] r_fire_resp;
  logic [31:0] r_fire_data;

  always @(posedge axi_clk) begin
    bit low_now;
    low_now = !axi_rst_n;
    axi_cycle++;
    aw_fire = axi_awvalid && axi_awready;
    w_fire = axi_wvalid && axi_wready;
    ar_fire = axi_arvalid && axi_arready;
    b_fire = axi_bvalid && axi_bready;
    r_fire = axi_rvalid && axi_rready;
    b_waiting = axi_bvalid && !axi_bready;
    r_waiting = axi_rvalid && !axi_rready;
    b_fire_resp = axi_bresp;
    r_fire_resp = axi_rresp;
    r_fire_data = axi_rdata;
    axi_reset_sampled = low_now;
    if (checks_armed) begin
      // readys and responses around axi_rst_n
      if (axi_rst_low_prev && (axi_awready || axi_wready || axi_arready))
        fail("AXI ready high in the cycle after axi_rst_n was sampled low");
      if (in_axi_reset && !low_now) begin
        if (axi_cycle <= axi_last_low + 2 && (axi_awready || axi_wready || axi_arready))
          fail($sformatf("AXI ready high %0d axi_clk cycles after axi_rst_n rose", axi_cycle - axi_last_low));
        if (axi_cycle == axi_last_low + 3 && expect_ready_rise && !(axi_awready && axi_wready && axi_arready))
          fail($sformatf("AXI readys %b%b%b not all high in the second axi_clk cycle after axi_rst_n rose",
                         axi_awready, axi_wready, axi_arready));
        if (axi_cycle >= axi_last_low + 3) in_axi_reset = 1'b0;
      end
      if (axi_cycle >= axi_quiet_from && (axi_bvalid && !aw_taken || axi_rvalid && !ar_taken)) begin
        if (axi_bvalid && !(aw_taken && w_taken)) fail("write response with no write outstanding");
        if (axi_rvalid && !ar_taken) fail("read response with no read outstanding");
      end

      // one transfer a channel until the transaction is answered, ready again from the answer on
      if (aw_taken && axi_awready) fail("axi_awready high while a write is outstanding");
      if (w_taken && axi_wready) fail("axi_wready high while a write is outstanding");
      if (ar_taken && axi_arready) fail("axi_arready high while a read is outstanding");
      if (axi_readys_back && !low_now) begin
        if (!aw_taken && !axi_awready) fail("axi_awready low with no write outstanding");
        if (!w_taken && !axi_wready) fail("axi_wready low with no write outstanding");
        if (!ar_taken && !axi_arready) fail("axi_arready low with no read outstanding");
      end

      // responses held until taken
      if (bvalid_prev && !bready_prev && !axi_rst_low_prev && !low_now) begin
        if (!axi_bvalid) fail("axi_bvalid fell before the response was taken");
        else if (axi_bresp !== bresp_prev) fail("axi_bresp changed while waiting");
      end
      if (rvalid_prev && !rready_prev && !axi_rst_low_prev && !low_now) begin
        if (!axi_rvalid) fail("axi_rvalid fell before the response was taken");
        else if (axi_rdata !== rdata_prev || axi_rresp !== rresp_prev) fail("axi_rdata or axi_rresp changed while waiting");
      end
      if (axi_bvalid && axi_bready) begin
        if (!(aw_taken && w_taken) && axi_cycle >= axi_quiet_from) fail("write response with no write outstanding");
        aw_taken = 1'b0;
        w_taken = 1'b0;
        responses_written++;
      end
      if (axi_rvalid && axi_rready) begin
        if (!ar_taken && axi_cycle >= axi_quiet_from) fail("read response with no read outstanding");
        ar_taken = 1'b0;
        responses_read++;
      end
      if (axi_awvalid && axi_awready) aw_taken = 1'b1;
      if (axi_wvalid && axi_wready) w_taken = 1'b1;
      if (axi_arvalid && axi_arready) ar_taken = 1'b1;
    end
    // after axi_rst_n the readys rise together, once a request handed over earlier has finished
    if (!low_now && axi_awready && axi_wready && axi_arready) axi_readys_back = 1'b1;
    if (low_now) begin
      axi_readys_back = 1'b0;
      if (!in_axi_reset || !axi_rst_low_prev) axi_first_low = axi_cycle;
      in_axi_reset = 1'b1;
      axi_last_low = axi_cycle;
      aw_taken = 1'b0;
      w_taken = 1'b0;
      ar_taken = 1'b0;
      axi_quiet_from = axi_cycle + 2;
    end
    axi_rst_low_prev = low_now;
    bvalid_prev = axi_bvalid;
    bready_prev = axi_bready;
    bresp_prev = axi_bresp;
    rvalid_prev = axi_rvalid;
    rready_prev = axi_rready;
    rdata_prev = axi_rdata;
    rresp_prev = axi_rresp;
  end

  typedef enum int { ORDER_TOGETHER, ORDER_AW_FIRST, ORDER_W_FIRST } write_order_t;

  typedef struct {
    logic [1:0]  resp;
    logic [31:0] data;
    longint      handshake;
    longint      answered;
    bit          aborted;
  } axi_result_t;

  // address and data handshakes, then the response
  task automatic axi_write_raw(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                               input write_order_t order, input int gap, output axi_result_t result);
    bit aw_done, w_done;
    int waited, hold;
    result = '{default: '0};
    aw_done = 1'b0;
    w_done = 1'b0;
    hold = 0;
    axi_step();
    if (order != ORDER_W_FIRST) begin
      axi_awaddr <= addr;
      axi_awvalid <= 1'b1;
    end
    if (order != ORDER_AW_FIRST) begin
      axi_wdata <= data;
      axi_wstrb <= strobe;
      axi_wvalid <= 1'b1;
    end
    waited = 0;
    while (!(aw_done && w_done)) begin
      axi_step();
      if (axi_reset_sampled) begin
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        result.aborted = 1'b1;
        return;
      end
      if (aw_fire) begin
        aw_done = 1'b1;
        axi_awvalid <= 1'b0;
        axi_awaddr <= 12'($urandom);
      end
      if (w_fire) begin
        w_done = 1'b1;
        axi_wvalid <= 1'b0;
        axi_wdata <= $urandom;
      end
      if (aw_done && !w_done && !w_fire && !axi_wvalid && order == ORDER_AW_FIRST && waited >= gap) begin
        axi_wdata <= data;
        axi_wstrb <= strobe;
        axi_wvalid <= 1'b1;
      end
      if (w_done && !aw_done && !aw_fire && !axi_awvalid && order == ORDER_W_FIRST && waited >= gap) begin
        axi_awaddr <= addr;
        axi_awvalid <= 1'b1;
      end
      if (aw_done || w_done) waited++;
      if (waited > 2000) begin
        fail($sformatf("AXI write to 0x%03h: handshake timeout", addr));
        result.aborted = 1'b1;
        return;
      end
      if (!aw_done || !w_done) begin
        hold++;
        if (hold > 4000) begin
          fail($sformatf("AXI write to 0x%03h: no address or data handshake", addr));
          axi_awvalid <= 1'b0;
          axi_wvalid <= 1'b0;
          result.aborted = 1'b1;
          return;
        end
      end
    end
    result.handshake = cycle;
    hold = 0;
    axi_bready <= (bready_delay == 0);
    forever begin
      axi_step();
      if (axi_reset_sampled) begin
        axi_bready <= 1'b0;
        result.aborted = 1'b1;
        return;
      end
      if (b_fire) begin
        result.resp = b_fire_resp;
        result.answered = cycle;
        axi_bready <= 1'b0;
        return;
      end
      if (b_waiting) begin
        hold++;
        if (hold >= bready_delay) axi_bready <= 1'b1;
      end
      waited++;
      if (waited > 4000) begin
        fail($sformatf("AXI write to 0x%03h: no response", addr));
        result.aborted = 1'b1;
        return;
      end
    end
  endtask

  task automatic axi_read_raw(input logic [11:0] addr, output axi_result_t result);
    int waited, hold;
    result = '{default: '0};
    axi_step();
    axi_araddr <= addr;
    axi_arvalid <= 1'b1;
    waited = 0;
    forever begin
      axi_step();
      if (axi_reset_sampled) begin
        axi_arvalid <= 1'b0;
        result.aborted = 1'b1;
        return;
      end
      if (ar_fire) begin
        axi_arvalid <= 1'b0;
        axi_araddr <= 12'($urandom);
        break;
      end
      waited++;
      if (waited > 4000) begin
        fail($sformatf("AXI read of 0x%03h: no address handshake", addr));
        axi_arvalid <= 1'b0;
        result.aborted = 1'b1;
        return;
      end
    end
    result.handshake = cycle;
    hold = 0;
    axi_rready <= (rready_delay == 0);
    forever begin
      axi_step();
      if (axi_reset_sampled) begin
        axi_rready <= 1'b0;
        result.aborted = 1'b1;
        return;
      end
      if (r_fire) begin
        result.resp = r_fire_resp;
        result.data = r_fire_data;
        result.answered = cycle;
        axi_rready <= 1'b0;
        return;
      end
      if (r_waiting) begin
        hold++;
        if (hold >= rready_delay) axi_rready <= 1'b1;
      end
      waited++;
      if (waited > 4000) begin
        fail($sformatf("AXI read of 0x%03h: no response", addr));
        result.aborted = 1'b1;
        return;
      end
    end
  endtask

  // expected outcome of an access against the core resets that it met
  typedef enum int { CLASS_NORMAL, CLASS_SLVERR, CLASS_EITHER } access_class_t;

  function automatic access_class_t access_class(longint handshake, longint answered);
    access_class_t c;
    c = CLASS_NORMAL;
    foreach (core_resets[i]) begin
      longint first_low, done;
      first_low = core_resets[i].first_low;
      done = core_resets[i].done;
      if (answered <= first_low) continue;
      if (handshake >= done) continue;
      if (handshake > first_low && answered < done) return CLASS_SLVERR;
      c = CLASS_EITHER;
    end
    return c;
  endfunction

  function automatic bit update_before_reset(longint handshake, longint answered, longint taken);
    foreach (core_resets[i]) begin
      if (core_resets[i].first_low >= handshake && core_resets[i].first_low <= answered && taken <= core_resets[i].first_low + 1)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit register_data_checked(logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      REG_ACK_COUNT, REG_RANGE_DROPS, REG_DECREASES: return counters_exact;
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [31:0] register_value(logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      REG_ID:              return ID_VALUE;
      REG_CONFIG:          return CONFIG_VALUE;
      REG_FLOW_CMD:        return flow_cmd_reg;
      REG_FLOW_STATE_A_LO: return state_a_reg[31:0];
      REG_FLOW_STATE_A_HI: return state_a_reg[63:32];
      REG_FLOW_STATE_B_LO: return state_b_reg[31:0];
      REG_FLOW_STATE_B_HI: return state_b_reg[63:32];
      REG_ACK_COUNT:       return model_ack_count;
      REG_RANGE_DROPS:     return model_range_drops;
      REG_DECREASES:       return model_decreases;
      default:             return param_read(newest_params(), addr);
    endcase
  endfunction

  task automatic do_reg_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axi_result_t r;
    access_class_t c;
    logic [1:0] want_resp;
    axi_read_raw(addr, r);
    data = r.data;
    resp = r.resp;
    if (r.aborted) return;
    want_resp = (reg_kind(addr) == REG_NONE) ? SLVERR : OKAY;
    c = access_class(r.handshake, r.answered);
    if (c == CLASS_SLVERR || (c == CLASS_EITHER && r.resp == SLVERR)) want_resp = SLVERR;
    if (r.resp !== want_resp) begin
      fail($sformatf("read of 0x%03h: response %b, expected %b", addr, r.resp, want_resp));
      return;
    end
    if (want_resp == SLVERR) begin
      if (r.data !== 32'd0) fail($sformatf("read of 0x%03h with SLVERR: data 0x%08h, expected 0", addr, r.data));
    end else if (register_data_checked(addr)) begin
      if (r.data !== register_value(addr))
        fail($sformatf("read of 0x%03h: data 0x%08h, expected 0x%08h", addr, r.data, register_value(addr)));
    end
  endtask

  function automatic logic [1:0] write_response_wanted(logic [11:0] addr, logic [31:0] data);
    if (reg_kind(addr) != REG_RW) return SLVERR;
    if ({addr[11:2], 2'b00} == REG_FLOW_CMD && data[10:0] >= FLOWS) return SLVERR;
    return OKAY;
  endfunction

  // a write whose effect the bench knows: parameters get a new version at the handshake
  task automatic do_reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                              input write_order_t order, input int gap, output logic [1:0] resp);
    axi_result_t r;
    logic [1:0] want;
    access_class_t c;
    bit is_param, is_cmd;
    int version;
    int init_serial;
    logic [10:0] handle;
    is_cmd = ({addr[11:2], 2'b00} == REG_FLOW_CMD);
    is_param = (reg_kind(addr) == REG_RW) && !is_cmd;
    want = write_response_wanted(addr, data);
    handle = data[10:0];
    version = -1;
    init_serial = -1;

    fork
      axi_write_raw(addr, data, strobe, order, gap, r);
      begin
        // the new value may apply as soon as both handshakes are done
        clk_step();
        while (!(aw_taken && w_taken) && !r.aborted && r.answered == 0) clk_step();
        if (!r.aborted && want == OKAY) begin
          if (is_param) begin
            versions.push_back(param_write(newest_params(), addr, data, strobe));
            version_deadline.push_back(-1);
            version = versions.size() - 1;
          end else if (is_cmd && !data[24]) begin
            pending_init_t p;
            p.handle = handle;
            p.hops = data[23:16];
            p.handshake = cycle;
            p.optional = 1'b0;
            p.answered = 1'b0;
            p.serial = next_init_serial++;
            init_serial = p.serial;
            inits.push_back(p);
            ops_accepted[handle]++;
          end
        end
      end
    join
    resp = r.resp;
    if (r.aborted) return;
    c = access_class(r.handshake, r.answered);
    if (c == CLASS_SLVERR || (c == CLASS_EITHER && r.resp == SLVERR)) want = SLVERR;
    if (r.resp !== want) fail($sformatf("write of 0x%08h to 0x%03h strobe %b: response %b, expected %b",
                                        data, addr, strobe, r.resp, want));
    if (version >= 0) version_deadline[version] = r.answered;
    foreach (inits[i]) if (inits[i].serial == init_serial) inits[i].answered = 1'b1;
    if (init_serial >= 0 && r.resp != OKAY) begin
      // a refused initialization must leave no trace
      // its update may have left before a core reset that refused the answer, never after it
      if (init_matched.exists(init_serial) && !update_before_reset(r.handshake, r.answered, init_matched[init_serial]))
        fail($sformatf("flow initialization of %0d answered SLVERR but sent an update", handle));
      foreach (inits[i]) begin
        if (inits[i].serial == init_serial) begin
          inits.delete(i);
          ops_done[handle]++;
          break;
        end
      end
    end
    if (r.resp == OKAY && is_cmd) begin
      flow_cmd_reg = data & reg_mask(REG_FLOW_CMD);
      if (data[24]) begin
        // the read takes every operation issued before it
        int waited;
        waited = 0;
        while (ops_done[handle] < ops_accepted[handle] && waited < 4000) begin
          clk_step();
          waited++;
        end
        if (waited >= 4000) fail($sformatf("flow read of %0d: operations still outstanding", handle));
        state_a_reg = word_a(flows[handle]);
        state_b_reg = word_b(flows[handle]);
        if (read_pacing(flows[handle]) !== flows[handle].pacing)
          fail($sformatf("model: stored pacing of flow %0d differs from its recomputed value", handle));
      end
    end
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    reg_write(addr, data, 4'hF, write_order_t'($urandom_range(0, 2)), $urandom_range(0, 3), resp);
  endtask

  task automatic read_check(input logic [11:0] addr);
    logic [31:0] data;
    logic [1:0] resp;
    reg_read(addr, data, resp);
  endtask

  task automatic set_param(input logic [11:0] addr, input logic [31:0] value);
    write_ok(addr, value);
  endtask

  task automatic init_flow(input int handle, input int hops = 0);
    write_ok(REG_FLOW_CMD, {7'd0, 1'b0, 8'(hops), 5'd0, 11'(handle)});
  endtask

  // flow read command, then the four state registers
  task automatic do_check_flow(input int handle);
    logic [1:0] resp;
    logic [31:0] data;
    do_reg_write(REG_FLOW_CMD, {7'd0, 1'b1, 8'($urandom), 5'($urandom), 11'(handle)}, 4'hF,
                 write_order_t'($urandom_range(0, 2)), $urandom_range(0, 2), resp);
    for (int w = 0; w < 4; w++) do_reg_read(REG_FLOW_STATE_A_LO + 12'(4 * w), data, resp);
  endtask

  // tests queue their accesses to one client process, which keeps the simulator build small
  typedef enum int { REQUEST_READ, REQUEST_WRITE, REQUEST_FLOW } request_kind_t;

  typedef struct {
    request_kind_t kind;
    logic [11:0]   addr;
    logic [31:0]   data;
    logic [3:0]    strobe;
    write_order_t  order;
    int            gap;
    int            serial;
  } axi_request_t;

  axi_request_t axi_requests [$];
  int axi_requests_done;
  int axi_request_serial;
  logic [31:0] axi_reply_data;
  logic [1:0] axi_reply_resp;

  initial begin
    axi_requests_done = -1;
    forever begin
      axi_request_t q;
      logic [31:0] data;
      logic [1:0] resp;
      wait (axi_requests.size() > 0);
      q = axi_requests[0];
      data = '0;
      resp = '0;
      case (q.kind)
        REQUEST_READ:  do_reg_read(q.addr, data, resp);
        REQUEST_WRITE: do_reg_write(q.addr, q.data, q.strobe, q.order, q.gap, resp);
        REQUEST_FLOW:  do_check_flow(int'(q.data));
      endcase
      axi_reply_data = data;
      axi_reply_resp = resp;
      void'(axi_requests.pop_front());
      axi_requests_done = q.serial;
    end
  end

  task automatic axi_call(input request_kind_t kind, input logic [11:0] addr, input logic [31:0] data,
                          input logic [3:0] strobe, input write_order_t order, input int gap,
                          output logic [31:0] reply, output logic [1:0] resp);
    axi_request_t q;
    q.kind = kind;
    q.addr = addr;
    q.data = data;
    q.strobe = strobe;
    q.order = order;
    q.gap = gap;
    q.serial = axi_request_serial++;
    axi_requests.push_back(q);
    while (axi_requests_done != q.serial) axi_step();
    reply = axi_reply_data;
    resp = axi_reply_resp;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input write_order_t order, input int gap, output logic [1:0] resp);
    logic [31:0] reply;
    axi_call(REQUEST_WRITE, addr, data, strobe, order, gap, reply, resp);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axi_call(REQUEST_READ, addr, '0, '0, ORDER_TOGETHER, 0, data, resp);
  endtask

  task automatic check_flow(input int handle);
    logic [31:0] reply;
    logic [1:0] resp;
    axi_call(REQUEST_FLOW, '0, 32'(handle), '0, ORDER_TOGETHER, 0, reply, resp);
  endtask

  // traffic helpers

  logic [31:0] time_base;

  function automatic logic [31:0] now_ns();
    return time_base + 32'(cycle);
  endfunction

  // descriptor with given delays, ending at local time lr
  function automatic ack_fields_t ack_at(int handle, logic [31:0] lr, logic [31:0] rtt, logic [31:0] host,
                                         int hops, int packets, bit nack = 1'b0);
    ack_fields_t f;
    f.handle = handle;
    f.remote_receive = $urandom;
    f.remote_send = f.remote_receive + host;
    f.local_receive = lr;
    f.sent = lr - rtt;
    f.hops = hops;
    f.packets = packets;
    f.nack = nack;
    return f;
  endfunction

  // a realistic ACK: mostly near target, some congestion, few NACKs
  function automatic ack_fields_t random_ack(int handle, logic [31:0] lr);
    int hops, rtt, host, packets, kind;
    bit nack;
    hops = $urandom_range(1, 6);
    kind = $urandom_range(0, 99);
    host = (kind < 85) ? $urandom_range(500, 4500) : $urandom_range(4500, 12000);
    rtt = host + ((kind < 70) ? $urandom_range(2000, 8000 + 500 * hops) : $urandom_range(9000, 40000));
    packets = (kind % 10 == 0) ? 0 : $urandom_range(1, 4);
    nack = (kind >= 97);
    return ack_at(handle, lr, 32'(rtt), 32'(host), hops, packets, nack);
  endfunction

  task automatic wait_cycles(input int n);
    repeat (n) clk_step();
  endtask

  task automatic wait_axi_cycles(input int n);
    repeat (n) axi_step();
  endtask

  // every offered ACK accepted and every update taken
  function automatic int required_inits();
    int n;
    n = 0;
    foreach (inits[i]) if (!inits[i].optional) n++;
    return n;
  endfunction

  task automatic drain(input int limit = 4000);
    int waited;
    waited = 0;
    while ((ack_plan.size() != 0 || expected.size() != 0 || required_inits() != 0 || rate_valid) && waited < limit) begin
      clk_step();
      waited++;
    end
    for (int i = inits.size() - 1; i >= 0; i--) begin
      if (inits[i].optional && inits[i].answered) begin
        ops_done[inits[i].handle]++;
        inits.delete(i);
      end
    end
    if (waited >= limit) begin
      fail($sformatf("drain: %0d ACKs not accepted, %0d updates and %0d initializations outstanding",
                     ack_plan.size(), expected.size(), inits.size()));
      expected.delete();
      inits.delete();
    end
    wait_cycles(4);
  endtask

  task automatic check_counters();
    drain();
    wait_cycles(8);
    counters_exact = 1'b1;
    read_check(REG_ACK_COUNT);
    read_check(REG_RANGE_DROPS);
    read_check(REG_DECREASES);
    counters_exact = 1'b0;
  endtask

  task automatic wait_ready_after_reset();
    int waited;
    waited = 0;
    while (in_core_reset && waited < 2000) begin
      clk_step();
      waited++;
    end
    if (waited >= 2000) fail("ack_ready did not rise after reset");
  endtask

  task automatic core_reset_pulse(input int low_cycles);
    clk_step();
    rst_n <= 1'b0;
    repeat (low_cycles) clk_step();
    rst_n <= 1'b1;
  endtask

  // same-flow ACK pairs in idle traffic: exact issue and update times
  task automatic check_latency(input int id, input longint want_valid, input string what);
    if (!valid_cycle_of.exists(id) || !accept_cycle_of.exists(id)) begin
      fail($sformatf("%s: no update recorded", what));
      return;
    end
    if (valid_cycle_of[id] != want_valid)
      fail($sformatf("%s: rate_valid first high %0d cycles after acceptance, expected %0d",
                     what, valid_cycle_of[id] - accept_cycle_of[id], want_valid - accept_cycle_of[id]));
  endtask

  task automatic wait_accepted(input int id);
    int waited;
    waited = 0;
    while (!accept_cycle_of.exists(id) && waited < 4000) begin
      clk_step();
      waited++;
    end
    if (waited >= 4000) fail($sformatf("ACK %0d was never accepted", id));
  endtask

  // tests

  // sustained traffic across the banks: throughput, latency and activity
  task automatic test_workload();
    int rows [16];
    int first_id, last_id, id, n;
    longint start, first, last;
    real rate;
    for (int r = 0; r < 16; r++) rows[r] = (r * 37 + 11) % 256;

    set_param(REG_INIT_WINDOW, 24 * 4096);
    for (int i = 0; i < 12; i++) init_flow(6 * rows[i % 16] + (i % 6), 1 + i % 5);
    drain();

    // latency with nothing in flight
    id = offer_ack(random_ack(6 * rows[3] + 2, now_ns() + 2), 0);
    drain();
    check_latency(id, accept_cycle_of[id] + LATENCY, "latency");
    $display("FIGURE latency_cycles %0d", valid_cycle_of[id] - accept_cycle_of[id]);

    // sustained window
    n = 3000;
    start = cycle + 4;
    for (int i = 0; i < n; i++) begin
      int handle;
      handle = 6 * rows[(i / 6) % 16] + (i % 6);
      id = offer_ack(random_ack(handle, now_ns() + 4 + 32'(i)), start);
      if (i == 0) first_id = id;
      last_id = id;
    end
    fork
      begin
        // configuration reads beside the traffic
        counters_exact = 1'b0;
        repeat (20) begin
          read_check(REG_ACK_COUNT);
          read_check(REG_FABRIC_BASE);
          wait_cycles(60);
        end
      end
      wait_accepted(last_id);
    join
    first = accept_cycle_of[first_id];
    last = accept_cycle_of[last_id];
    rate = real'(n) / real'(last - first + 1);
    $display("FIGURE acks_per_cycle %0.4f", rate);
    if (last - first + 1 != n) fail($sformatf("sustained traffic: %0d ACKs took %0d cycles, expected one a cycle", n, last - first + 1));
    drain();
    $display("FIGURE cycles %0d", cycle);

    // latency again after the burst
    id = offer_ack(random_ack(6 * rows[5] + 4, now_ns() + 2), 0);
    drain();
    check_latency(id, accept_cycle_of[id] + LATENCY, "latency after traffic");
    for (int i = 0; i < 6; i++) check_flow(6 * rows[2 * i] + i);
  endtask

  // same-flow spacings: held below 10 cycles, forwarded from 10 on
  task automatic test_spacing();
    int a, b, c;
    longint issue_a, issue_b, issue_c;
    for (int s = 1; s <= 20; s++) begin
      int handle;
      logic [31:0] lr;
      handle = 7 * s + 300;
      drain();
      lr = now_ns();
      // a decrease, a second one inside the RTT (refused), then an increase
      a = offer_ack(ack_at(handle, lr, 25000, 2000, 1, 2), cycle + 3);
      b = offer_ack(ack_at(handle, lr + 32'(s), 25000, 2000, 1, 2), cycle + 3 + s);
      c = offer_ack(ack_at(handle, lr + 32'(2 * s), 6000, 1000, 1, 3), cycle + 3 + 2 * s);
      drain();
      issue_a = accept_cycle_of[a];
      issue_b = accept_cycle_of[b] > issue_a + FLOW_SPACING ? accept_cycle_of[b] : issue_a + FLOW_SPACING;
      issue_c = accept_cycle_of[c] > issue_b + FLOW_SPACING ? accept_cycle_of[c] : issue_b + FLOW_SPACING;
      check_latency(a, issue_a + LATENCY, $sformatf("spacing %0d first ACK", s));
      check_latency(b, issue_b + LATENCY, $sformatf("spacing %0d second ACK", s));
      check_latency(c, issue_c + LATENCY, $sformatf("spacing %0d third ACK", s));
    end

    // spacings 1 to 20 inside traffic to other flows
    for (int s = 1; s <= 20; s++) begin
      int handle;
      longint t;
      handle = 7 * s + 600;
      t = cycle + 3;
      for (int i = 0; i < 3 * s + 6; i++) begin
        int other;
        other = 900 + 6 * (i % 40) + (i % 6);
        void'(offer_ack(random_ack(other, now_ns() + 32'(i)), t + i));
        if (i % s == 0 && i / s < 4) void'(offer_ack(ack_at(handle, now_ns() + 32'(i), (i % 2) ? 30000 : 7000, 1500, 2, 1 + i % 3), t + i));
      end
      if (s % 5 == 0) drain();
    end
    drain();
    for (int s = 1; s <= 20; s++) check_flow(7 * s + 300);
    for (int s = 1; s <= 20; s += 3) check_flow(7 * s + 600);

    // one flow offered every cycle: a chain held 10 cycles apart
    begin
      longint t;
      int ids [8];
      t = cycle + 3;
      for (int i = 0; i < 8; i++) ids[i] = offer_ack(random_ack(1000, now_ns() + 32'(20 * i)), t + i);
      drain();
      for (int i = 1; i < 8; i++) begin
        if (valid_cycle_of[ids[i]] - valid_cycle_of[ids[i - 1]] != FLOW_SPACING)
          fail($sformatf("same-flow chain: updates %0d and %0d are %0d cycles apart, expected %0d",
                         i - 1, i, valid_cycle_of[ids[i]] - valid_cycle_of[ids[i - 1]], FLOW_SPACING));
      end
      check_flow(1000);
    end
  endtask

  // one bank in a burst, then random banks; every touched flow read back
  task automatic test_banks();
    int pool [48];
    bit touched [int];
    longint t;
    drain();
    t = cycle + 3;
    for (int i = 0; i < 40; i++) begin
      void'(offer_ack(random_ack(6 * i, now_ns() + 32'(i)), t));
      touched[6 * i] = 1'b1;
    end
    for (int i = 0; i < 40; i++) void'(offer_ack(random_ack(6 * i, now_ns() + 32'(100 + i)), t));
    drain();

    // the same burst on every other bank
    for (int bank = 1; bank < 6; bank++) begin
      t = cycle + 3;
      for (int i = 0; i < 80; i++) void'(offer_ack(random_ack(6 * (40 + i % 40) + bank, now_ns() + 32'(i)), t));
      drain();
    end

    // bank 3 again with a write burst from initializations in between
    t = cycle + 3;
    for (int i = 0; i < 20; i++) begin
      void'(offer_ack(random_ack(6 * i + 3, now_ns() + 32'(i)), t));
      touched[6 * i + 3] = 1'b1;
    end
    init_flow(6 * 25 + 3, 4);
    touched[6 * 25 + 3] = 1'b1;
    drain();

    for (int i = 0; i < 48; i++) begin
      pool[i] = $urandom_range(0, FLOWS - 1);
      touched[pool[i]] = 1'b1;
    end
    t = cycle + 3;
    for (int i = 0; i < 700; i++) begin
      int handle;
      handle = pool[$urandom_range(0, 47)];
      if ($urandom_range(0, 3) == 0) handle = pool[$urandom_range(0, 7)];
      t += $urandom_range(0, 1);
      void'(offer_ack(random_ack(handle, now_ns() + 32'(i)), t));
    end
    drain();
    foreach (touched[h]) check_flow(h);
  endtask

  // the scheduler stops for 100 cycles in mid-traffic
  task automatic test_backpressure();
    int rows [8];
    int stalled_low;
    for (int r = 0; r < 8; r++) rows[r] = (r * 29 + 5) % 256;
    drain();
    begin
      longint t;
      t = cycle + 3;
      for (int i = 0; i < 900; i++) void'(offer_ack(random_ack(6 * rows[(i / 6) % 8] + (i % 6), now_ns() + 32'(i)), t));
    end
    fork
      begin
        wait_cycles(150);
        rate_ready <= 1'b0;
        ready_low_cycles = 0;
        wait_cycles(100);
        stalled_low = ready_low_cycles;
        if (stalled_low < 50) fail($sformatf("ack_ready stayed high in %0d of 100 stalled cycles", 100 - stalled_low));
        $display("info: %0d updates outstanding at most, ack_ready low in %0d of 100 stalled cycles", outstanding_max, stalled_low);
        rate_ready <= 1'b1;
        wait_cycles(100);
        repeat (300) begin
          rate_ready <= $urandom_range(0, 1);
          clk_step();
        end
        rate_ready <= 1'b1;
      end
      begin
        // flow commands while the scheduler waits
        wait_cycles(170);
        init_flow(6 * rows[1] + 2, 3);
        read_check(REG_INCREASE_STEP);
        wait_cycles(200);
        init_flow(6 * rows[2] + 4, 2);
      end
    join
    drain();
    for (int i = 0; i < 6; i++) check_flow(6 * rows[i] + i);
  endtask

  // flow initializations meet ACKs of the same flow; handles at the range limit
  task automatic test_init_order();
    logic [1:0] resp;
    logic [31:0] data;
    set_param(REG_INIT_WINDOW, 3 * 4096 + 5);
    for (int k = 0; k <= 24; k++) begin
      int handle;
      longint t;
      handle = 500 + 7 * k;
      void'(offer_ack(ack_at(handle, now_ns(), 30000, 2000, 1, 1), 0));
      drain();
      t = cycle + 2;
      fork
        init_flow(handle, k);
        begin
          void'(offer_ack(ack_at(handle, now_ns() + 32'(k), 9000, 1000, 2, 2), t + k));
          void'(offer_ack(ack_at(handle, now_ns() + 32'(k + 10), 12000, 1000, 2, 1), t + k + 12));
          for (int i = 0; i < 40; i++) void'(offer_ack(random_ack(1200 + 6 * (i % 20) + (i % 6), now_ns() + 32'(i)), t + i));
        end
      join
      drain();
      if (k % 4 == 0) check_flow(handle);
    end

    // paced initialization window
    set_param(REG_INIT_WINDOW, 3000);
    init_flow(77, 9);
    void'(offer_ack(ack_at(77, now_ns(), 7000, 500, 0, 1), 0));
    drain();
    check_flow(77);
    set_param(REG_INIT_WINDOW, 40960);

    // handles 1535, 1536 and 2047
    init_flow(0, 7);
    init_flow(511, 8);
    init_flow(1535, 9);
    void'(offer_ack(ack_at(0, now_ns(), 30000, 2000, 1, 1), 0));
    void'(offer_ack(ack_at(511, now_ns(), 30000, 2000, 1, 1), 0));
    drain();
    void'(offer_ack(ack_at(1535, now_ns(), 12000, 2000, 1, 1), 0));
    void'(offer_ack(ack_at(1536, now_ns(), 12000, 2000, 1, 1), 0));
    void'(offer_ack(ack_at(2047, now_ns(), 12000, 2000, 1, 1), 0));
    void'(offer_ack(ack_at(1536, now_ns(), 40000, 2000, 1, 1, 1'b1), 0));
    drain();
    reg_write(REG_FLOW_CMD, {7'd0, 1'b0, 8'd3, 5'd0, 11'd1536}, 4'hF, ORDER_TOGETHER, 0, resp);
    reg_write(REG_FLOW_CMD, {7'd0, 1'b0, 8'd3, 5'd0, 11'd2047}, 4'hF, ORDER_AW_FIRST, 1, resp);
    reg_write(REG_FLOW_CMD, {7'd0, 1'b1, 8'd3, 5'd0, 11'd1536}, 4'hF, ORDER_W_FIRST, 1, resp);
    read_check(REG_FLOW_CMD);
    drain();
    check_flow(0);
    check_flow(511);
    check_flow(1535);
    check_counters();
  endtask

  task automatic one_ack(input int handle, input logic [31:0] sent, input logic [31:0] remote_receive,
                         input logic [31:0] remote_send, input logic [31:0] local_receive, input int hops,
                         input int packets, input bit nack = 1'b0);
    ack_fields_t f;
    f.handle = handle;
    f.sent = sent;
    f.remote_receive = remote_receive;
    f.remote_send = remote_send;
    f.local_receive = local_receive;
    f.hops = hops;
    f.packets = packets;
    f.nack = nack;
    void'(offer_ack(f, 0));
    drain();
  endtask

  // arithmetic edges of the update, the once-per-RTT rule and pacing
  task automatic test_arithmetic();
    int handle;
    logic [31:0] lr;

    // increase of a paced flow on both sides of 1.0 packet
    int windows [6];
    windows = '{1, 2048, 4095, 4096, 4097, 8192};
    handle = 20;
    foreach (windows[i]) begin
      int w0;
      w0 = windows[i];
      set_param(REG_INIT_WINDOW, w0);
      init_flow(handle + i, 1);
      one_ack(handle + i, 1000, 0, 1000, 7000, 1, 1);
      set_param(REG_INCREASE_STEP, 100);
      one_ack(handle + i, 2000, 0, 1000, 8000, 1, 3);
      set_param(REG_INCREASE_STEP, 4096);
      check_flow(handle + i);
    end

    // pacing format: largest delay, and the step from exponent 0 to 1
    set_param(REG_INIT_WINDOW, 1);
    init_flow(40, 0);
    one_ack(40, 32'hFE00_0064, 50, 50, 100, 0, 0);
    check_flow(40);
    set_param(REG_INIT_WINDOW, 4095);
    for (int r = 2043; r <= 2046; r++) begin
      init_flow(41 + r - 2043, 0);
      one_ack(41 + r - 2043, 32'd10000, 0, 0, 32'd10000 + 32'(r), 0, 0);
    end
    check_flow(42);
    check_flow(43);
    set_param(REG_INIT_WINDOW, 4096);
    init_flow(46, 0);
    one_ack(46, 32'd10000, 0, 0, 32'd30000, 0, 0);
    set_param(REG_INIT_WINDOW, 40960);

    // once per RTT with an RTT above 2^24 and a 32-bit last-decrease time
    handle = 50;
    init_flow(handle, 0);
    one_ack(handle, 32'hF000_0000 - 32'h0300_0000, 0, 100, 32'hF000_0000, 0, 1);
    check_flow(handle);
    one_ack(handle, 32'hF000_0000 + 32'h02FF_FFFF - 32'h0300_0000, 0, 100, 32'hF000_0000 + 32'h02FF_FFFF, 0, 1);
    one_ack(handle, 32'hF300_0000 - 32'h0300_0000, 0, 100, 32'hF300_0000, 0, 1);
    one_ack(handle, 32'h0000_0100 - 32'h0300_0000, 0, 100, 32'h0000_0100, 0, 1);
    check_flow(handle);
    one_ack(handle, 32'h0000_0200, 0, 0, 32'h00FF_FFF0, 0, 1, 1'b1);
    one_ack(handle, 32'h0000_0200, 0, 0, 32'h0100_00FF, 0, 1, 1'b1);
    one_ack(handle, 32'h0000_0200, 0, 0, 32'h0100_0100, 0, 1, 1'b1);
    check_flow(handle);

    // NACK below and above target, inside and outside one RTT
    handle = 60;
    init_flow(handle, 2);
    one_ack(handle, 32'd1000, 32'd0, 32'd100, 32'd1000, 0, 1, 1'b1);
    lr = 32'd500000;
    one_ack(handle, lr - 30000, 0, 2000, lr, 1, 1);
    one_ack(handle, 0, 0, 10, lr + 29999, 1, 1, 1'b1);
    one_ack(handle, lr, 0, 10, lr + 30000, 1, 1, 1'b1);
    one_ack(handle, 0, 0, 90000, lr + 30010, 1, 1, 1'b1);
    one_ack(handle, 0, 0, 90000, lr + 60000, 1, 1, 1'b1);
    check_flow(handle);
    set_param(REG_INIT_WINDOW, 2000);
    init_flow(handle + 1, 2);
    one_ack(handle + 1, lr - 20000, 0, 1000, lr, 1, 0);
    one_ack(handle + 1, 0, 0, 0, lr + 20000, 1, 0, 1'b1);
    check_flow(handle + 1);
    set_param(REG_INIT_WINDOW, 40960);

    // timestamps that wrap, host delay above the RTT, RTT zero
    handle = 70;
    one_ack(handle, 32'hFFFF_F000, 32'hFFFF_FF00, 32'h0000_0100, 32'h0000_2000, 2, 1);
    one_ack(handle, 32'h1000_0000, 32'h0000_0000, 32'h0000_1388, 32'h1000_0BB8, 2, 1);
    one_ack(handle, 32'h2000_0000, 32'h0000_0000, 32'h0000_4000, 32'h2000_0BB8, 2, 1);
    one_ack(handle, 32'h3000_0000, 32'h0000_0000, 32'h0000_0000, 32'h3000_0000, 2, 1);
    one_ack(handle, 32'h3000_0000, 32'h0000_0000, 32'hFFFF_FFFF, 32'h2FFF_FFFF, 2, 1);
    check_flow(handle);

    // packets acked zero and largest, windows at their limits
    handle = 80;
    one_ack(handle, 1000, 0, 100, 3000, 0, 0);
    set_param(REG_INCREASE_STEP, 16'hFFFF);
    one_ack(handle, 1000, 0, 100, 3000, 0, 16'hFFFF);
    one_ack(handle, 1000, 0, 100, 3000, 0, 16'hFFFF);
    check_flow(handle);
    set_param(REG_WINDOW_MAX, 50000);
    one_ack(handle + 1, 1000, 0, 100, 3000, 0, 16'hFFFF);
    one_ack(handle, 1000, 0, 100, 3000, 0, 1);
    set_param(REG_INCREASE_STEP, 4096);
    set_param(REG_WINDOW_MIN, 3000);
    set_param(REG_DECREASE_CAP, 4095);
    for (int i = 0; i < 3; i++) one_ack(handle + 2, 0, 0, 0, 32'd1000000 * (i + 1), 0, 0, 1'b1);
    set_param(REG_WINDOW_MIN, 0);
    for (int i = 0; i < 3; i++) one_ack(handle + 3, 0, 0, 0, 32'd1000000 * (i + 1), 0, 0, 1'b1);
    one_ack(handle + 3, 32'd4000000 - 32'd9000, 0, 100, 32'd4000000, 0, 2);
    check_flow(handle + 2);
    check_flow(handle + 3);
    set_param(REG_WINDOW_MAX, 24'hFF_FFFF);
    set_param(REG_WINDOW_MIN, 1);

    // extreme parameter values
    handle = 90;
    set_param(REG_DECREASE_CAP, 0);
    one_ack(handle, 0, 0, 100, 90000, 0, 1);
    set_param(REG_DECREASE_CAP, 4095);
    set_param(REG_DECREASE_GAIN, 4095);
    one_ack(handle + 1, 0, 0, 100, 90000, 0, 1);
    set_param(REG_DECREASE_GAIN, 0);
    one_ack(handle + 2, 0, 0, 100, 90000, 0, 1);
    set_param(REG_DECREASE_GAIN, 3277);
    set_param(REG_DECREASE_CAP, 2048);
    set_param(REG_TARGET_RANGE, 0);
    one_ack(handle + 3, 0, 0, 100, 8200, 0, 1);
    set_param(REG_TARGET_RANGE, 24'hFF_FFFF);
    set_param(REG_TARGET_ALPHA, 24'hFF_FFFF);
    one_ack(handle + 4, 0, 0, 100, 200000, 0, 1);
    set_param(REG_FABRIC_BASE, 24'hFF_FFF0);
    set_param(REG_HOP_STEP, 16'hFFFF);
    one_ack(handle + 5, 0, 0, 100, 32'h7FFF_FFFF, 255, 1);
    set_param(REG_HOST_TARGET, 0);
    one_ack(handle + 6, 0, 0, 1, 200, 3, 1);
    set_param(REG_FABRIC_BASE, 8000);
    set_param(REG_HOP_STEP, 500);
    set_param(REG_TARGET_RANGE, 10000);
    set_param(REG_TARGET_ALPHA, 5000);
    set_param(REG_HOST_TARGET, 5000);
    for (int i = 0; i < 7; i++) check_flow(handle + i);

    // random fields over a few flows, including small windows
    set_param(REG_DECREASE_CAP, 3500);
    for (int i = 0; i < 400; i++) begin
      int h;
      logic [31:0] rtt, host, lr2;
      h = 100 + $urandom_range(0, 23);
      lr2 = $urandom;
      rtt = ($urandom_range(0, 3) == 0) ? $urandom : $urandom_range(0, 60000);
      host = ($urandom_range(0, 3) == 0) ? $urandom : $urandom_range(0, 20000);
      void'(offer_ack('{h, lr2 - rtt, 32'd7, 32'd7 + host, lr2, int'($urandom_range(0, 255)),
                        int'(($urandom_range(0, 3) == 0) ? $urandom_range(0, 65535) : $urandom_range(0, 8)),
                        $urandom_range(0, 5) == 0}, cycle + 2 * i));
    end
    drain();
    set_param(REG_DECREASE_CAP, 2048);
    for (int i = 0; i < 24; i += 4) check_flow(100 + i);

    fabric_cut_groups();
    decrease_gain_groups();
  endtask

  // proportional decreases of windows of 4 packets and more, over delays of every exponent up to 2^24 ns,
  // the fabric and the host side in turn. Near a zero target the factor moves by one or more for every
  // step of the gain over the delay, and a window that large shows each step of the factor.
  task automatic decrease_gain_groups();
    logic [31:0] lr;
    set_param(REG_DECREASE_CAP, 4095);
    lr = 32'h1000_0000;
    for (int group = 0; group < 16; group++) begin
      int base, host_base;
      base = $urandom_range(0, 64);
      host_base = $urandom_range(0, 64);
      set_param(REG_DECREASE_GAIN, $urandom_range(1, 4095));
      set_param(REG_FABRIC_BASE, base);
      set_param(REG_HOST_TARGET, host_base);
      set_param(REG_TARGET_ALPHA, ($urandom_range(0, 3) == 0) ? $urandom_range(1, 4096) : 0);
      for (int round = 0; round < 6; round++) begin
        longint t;
        t = cycle + 3;
        for (int k = 0; k < 48; k++) begin
          int handle, exponent, delay, fabric, host, packets;
          handle = 1300 + k;
          exponent = ($urandom_range(0, 3) == 0) ? 23 : $urandom_range(5, 23);
          delay = (1 << exponent) | ($urandom & ((1 << exponent) - 1));
          packets = 0;
          if (flows[handle].fabric_window < 24'd16384 || flows[handle].host_window < 24'd16384) begin
            fabric = 0;
            host = 0;
            packets = $urandom_range(8, 64);
          end else if (k % 2) begin
            fabric = delay;
            host = $urandom_range(0, host_base);
          end else begin
            fabric = $urandom_range(0, base);
            host = delay;
          end
          // each flow's local time moves 48 x 40 ms between its ACKs, more than any RTT here
          void'(offer_ack(ack_at(handle, lr, 32'(fabric + host), 32'(host), 0, packets), t + k));
          lr += 32'd40_000_000;
        end
        drain();
      end
    end
    set_param(REG_DECREASE_GAIN, 3277);
    set_param(REG_DECREASE_CAP, 2048);
    set_param(REG_FABRIC_BASE, 8000);
    set_param(REG_HOST_TARGET, 5000);
    set_param(REG_TARGET_ALPHA, 5000);
    for (int k = 0; k < 48; k += 11) check_flow(1300 + k);
  endtask

  // proportional cuts of fabric windows of about 1/4 to 16 packets, with fabric delays of 32 to 255 ns
  // over a small target. The cut over the window then stays below the range product, and its low bits
  // survive the shift by the delay's exponent into the factor.
  task automatic fabric_cut_groups();
    logic [31:0] lr;
    set_param(REG_DECREASE_CAP, 4095);
    set_param(REG_HOST_TARGET, 3000);
    lr = 32'h4000_0000;
    for (int group = 0; group < 16; group++) begin
      int base;
      base = $urandom_range(0, 24);
      set_param(REG_FABRIC_BASE, base);
      set_param(REG_HOP_STEP, $urandom_range(0, 6));
      set_param(REG_TARGET_ALPHA, $urandom_range(1, 160));
      set_param(REG_TARGET_RANGE, (group % 2) ? 24'hFF_FFFF : $urandom_range(1000, 200000));
      set_param(REG_DECREASE_GAIN, $urandom_range(1, 4095));
      set_param(REG_INCREASE_STEP, $urandom_range(256, 8192));
      for (int round = 0; round < 6; round++) begin
        longint t;
        t = cycle + 3;
        // the model state is current here, so small windows are steered back up
        for (int k = 0; k < 24; k++) begin
          int handle, fabric, host, packets;
          logic [23:0] window;
          handle = 1200 + k;
          window = flows[handle].fabric_window;
          host = $urandom_range(0, 3000);
          packets = 0;
          if (window < 24'd1024 || (window < 24'd65536 && $urandom_range(0, 4) == 0)) begin
            fabric = $urandom_range(0, base);
            packets = $urandom_range(1, 6);
          end else begin
            fabric = $urandom_range(32, 63) << $urandom_range(0, 2);
          end
          void'(offer_ack(ack_at(handle, lr, 32'(fabric + host), 32'(host), $urandom_range(0, 3), packets), t + k));
          lr += 32'd1_000_000;
        end
        drain();
      end
    end
    set_param(REG_FABRIC_BASE, 8000);
    set_param(REG_HOP_STEP, 500);
    set_param(REG_TARGET_ALPHA, 5000);
    set_param(REG_TARGET_RANGE, 10000);
    set_param(REG_DECREASE_GAIN, 3277);
    set_param(REG_DECREASE_CAP, 2048);
    set_param(REG_INCREASE_STEP, 4096);
    set_param(REG_HOST_TARGET, 5000);
    for (int k = 0; k < 24; k += 5) check_flow(1200 + k);
  endtask

  // register map, strobes, responses, channel order, parameter switch points
  task automatic test_registers();
    logic [1:0] resp;
    logic [31:0] data;
    logic [11:0] params [11];
    logic [11:0] unmapped [10];
    logic [11:0] read_only [9];
    logic [3:0] strobes [7];
    unmapped = '{12'h008, 12'h03C, 12'h054, 12'h058, 12'h05C, 12'h06C, 12'h070, 12'h100, 12'h800, 12'hFFC};
    read_only = '{REG_ID, REG_CONFIG, REG_FLOW_STATE_A_LO, REG_FLOW_STATE_A_HI, REG_FLOW_STATE_B_LO,
                  REG_FLOW_STATE_B_HI, REG_ACK_COUNT, REG_RANGE_DROPS, REG_DECREASES};
    strobes = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0000, 4'b1111, 4'b0101};
    params = '{REG_FABRIC_BASE, REG_HOP_STEP, REG_TARGET_RANGE, REG_TARGET_ALPHA, REG_HOST_TARGET, REG_INCREASE_STEP,
               REG_DECREASE_GAIN, REG_DECREASE_CAP, REG_WINDOW_MIN, REG_WINDOW_MAX, REG_INIT_WINDOW};

    // reset values and the read-only registers
    foreach (params[i]) read_check(params[i]);
    read_check(REG_ID);
    read_check(REG_CONFIG);
    read_check(REG_FLOW_CMD);
    read_check(REG_FLOW_STATE_A_LO);
    read_check(REG_FLOW_STATE_B_HI);
    counters_exact = 1'b1;
    read_check(REG_ACK_COUNT);
    read_check(REG_RANGE_DROPS);
    read_check(REG_DECREASES);
    counters_exact = 1'b0;

    // unmapped offsets and writes to read-only registers
    foreach (unmapped[i]) begin
      logic [11:0] offset;
      offset = unmapped[i];
      read_check(offset);
      reg_write(offset, $urandom, 4'hF, ORDER_TOGETHER, 0, resp);
    end
    foreach (read_only[i]) begin
      logic [11:0] offset;
      offset = read_only[i];
      reg_write(offset, 32'hFFFF_FFFF, 4'hF, write_order_t'(i % 3), i % 2, resp);
      counters_exact = 1'b1;
      read_check(offset);
      counters_exact = 1'b0;
    end
    foreach (params[i]) read_check(params[i]);

    // strobes, unused bits, address bits [1:0]
    foreach (params[i]) begin
      foreach (strobes[j]) begin
        logic [3:0] strobe;
        strobe = strobes[j];
        reg_write(params[i] | 12'(j % 4), (j % 2) ? $urandom : ~32'(j), strobe, write_order_t'(j % 3), j % 3, resp);
        read_check(params[i] | 12'((j + 1) % 4));
      end
    end
    foreach (params[i]) write_ok(params[i], param_read(reset_params(), params[i]));

    // flow command register: whole word, and its read-back
    reg_write(REG_FLOW_CMD, 32'hFEFF_0005 & ~32'h0100_0000, 4'b0001, ORDER_TOGETHER, 0, resp);
    read_check(REG_FLOW_CMD);
    reg_write(REG_FLOW_CMD, 32'hFFFF_F80B, 4'b1111, ORDER_AW_FIRST, 2, resp);
    read_check(REG_FLOW_CMD);
    read_check(REG_FLOW_STATE_A_LO);
    read_check(REG_FLOW_STATE_A_HI);
    read_check(REG_FLOW_STATE_B_LO);
    read_check(REG_FLOW_STATE_B_HI);
    drain();

    // channel order and held responses
    for (int g = 0; g < 4; g++) begin
      bready_delay = g;
      rready_delay = 3 - g;
      reg_write(REG_HOP_STEP, 100 + g, 4'hF, ORDER_AW_FIRST, g, resp);
      read_check(REG_HOP_STEP);
      reg_write(REG_HOP_STEP, 200 + g, 4'hF, ORDER_W_FIRST, g, resp);
      read_check(REG_HOP_STEP);
    end
    bready_delay = 0;
    rready_delay = 0;

    // a complete write and a read waiting together: the write goes first
    for (int k = 0; k < 3; k++) begin
      axi_result_t rr;
      logic [1:0] wr;
      fork
        reg_write(REG_HOST_TARGET, 6000 + k, 4'hF, ORDER_TOGETHER, 0, wr);
        axi_read_raw(REG_HOST_TARGET, rr);
      join
      if (rr.resp !== OKAY || rr.data !== 32'(6000 + k))
        fail($sformatf("read beside a write: data %0d response %b, expected %0d OKAY", rr.data, rr.resp, 6000 + k));
    end
    write_ok(REG_HOST_TARGET, 5000);

    // parameter writes in mid-traffic: one switch point each
    for (int k = 0; k < 4; k++) begin
      longint t;
      t = cycle + 3;
      for (int i = 0; i < 200; i++) begin
        int handle;
        handle = 300 + 6 * ((i / 6) % 12) + (i % 6);
        if (k < 2) void'(offer_ack(ack_at(handle, now_ns() + 32'(i), 6000, 1000, 1, 1 + i % 3), t + i));
        else void'(offer_ack(ack_at(handle, now_ns() + 32'(i), 6000, 4000 + 32'(i % 4) * 1000, 1, 1), t + i));
      end
      wait_cycles(40 + 20 * k);
      if (k < 2) write_ok(REG_INCREASE_STEP, 1000 + 3000 * k);
      else write_ok(REG_HOST_TARGET, (k == 2) ? 4500 : 5500);
      drain();
    end
    write_ok(REG_INCREASE_STEP, 4096);
    write_ok(REG_HOST_TARGET, 5000);
    check_flow(300);
    check_flow(311);
  endtask

  // the core reset alone, in mid-traffic, on both axi_clk phases
  task automatic test_core_reset();
    bit stop_axi;
    int pulses [6];
    pulses = '{20, 1, 1, 3, 1, 40};
    ack_garbage = 1'b1;
    stop_axi = 1'b0;
    fork
      begin
        // AXI accesses throughout, with parameters left at their reset values
        int k;
        k = 0;
        while (!stop_axi) begin
          logic [1:0] resp;
          case (k % 6)
            0: read_check(REG_ID);
            1: reg_write(REG_FABRIC_BASE, 8000, 4'hF, write_order_t'(k % 3), k % 2, resp);
            2: read_check(REG_HOP_STEP);
            3: reg_write(REG_FLOW_CMD, {7'd0, 1'b0, 8'(k), 5'd0, 11'(400 + (k % 30))}, 4'hF, ORDER_TOGETHER, 0, resp);
            4: read_check(REG_CONFIG);
            5: reg_write(REG_ID, 32'h1234, 4'hF, ORDER_W_FIRST, 1, resp);
          endcase
          k++;
          wait_axi_cycles($urandom_range(0, 3));
        end
      end
      begin
        for (int p = 0; p < 6; p++) begin
          longint t;
          t = cycle + 2;
          for (int i = 0; i < 400; i++) void'(offer_ack(random_ack(6 * (i % 50) + (i % 6), now_ns() + 32'(i)), t + i / 2));
          wait_cycles(60 + 7 * p);
          // release on either axi_clk phase
          if (axi_edge(cycle + 1 + pulses[p]) != p[0]) clk_step();
          core_reset_pulse(pulses[p]);
          wait_ready_after_reset();
          wait_cycles(30);
          if (p == 1 || p == 4) begin
            check_flow(400 + p);
            check_flow(6 * 7 + 1);
          end
        end
        drain();
        stop_axi = 1'b1;
      end
    join
    ack_garbage = 1'b0;
    drain();

    // reset values after the last pulse, then a flow used before the reset
    write_ok(REG_HOP_STEP, 700);
    core_reset_pulse(2);
    wait_ready_after_reset();
    read_check(REG_FABRIC_BASE);
    read_check(REG_HOP_STEP);
    read_check(REG_INIT_WINDOW);
    read_check(REG_FLOW_CMD);
    read_check(REG_FLOW_STATE_A_LO);
    read_check(REG_FLOW_STATE_B_HI);
    check_counters();
    check_flow(6 * 3 + 3);
    check_flow(1535);

    reset_at_answer();
    sweep_every_row();
  endtask

  // one-cycle rst_n pulses at every cycle around the answer of a parameter write, each followed by a
  // read inside the sweep, which must be refused. The write carries the reset value, so either answer
  // leaves the parameters as the reset sets them.
  task automatic reset_at_answer();
    for (int delay = 0; delay < 20; delay++) begin
      logic [1:0] resp;
      fork
        reg_write(REG_HOP_STEP, 500, 4'hF, ORDER_TOGETHER, 0, resp);
        begin
          clk_step();
          while (!(aw_taken && w_taken)) clk_step();
          repeat (delay) clk_step();
          core_reset_pulse(1);
        end
      join
      read_check(REG_ID);
      wait_ready_after_reset();
      read_check(REG_HOP_STEP);
    end
  endtask

  // every flow away from the sweep value, a reset, then one update from every row checked against the
  // sweep value
  task automatic sweep_every_row();
    longint t;
    drain();
    t = cycle + 3;
    for (int h = 0; h < FLOWS; h++) void'(offer_ack(ack_at(h, now_ns() + 32'(h), 30000, 2000, 1, 1), t + h));
    drain();
    core_reset_pulse(1);
    wait_ready_after_reset();
    t = cycle + 3;
    for (int h = 0; h < FLOWS; h++) void'(offer_ack(ack_at(h, now_ns() + 32'(h), 6000, 1000, 1, 2), t + h));
    drain();
    check_counters();
    scan_shift_then_reset();
  endtask

  // scan shift entered as a parameter write is handed over, then both resets as at power-up. The state is
  // undefined from the shift until rst_n is sampled low, so the checks pause for that time.
  task automatic scan_shift_then_reset();
    drain();
    axi_step();
    axi_awaddr <= REG_FABRIC_BASE;
    axi_wdata <= 32'd8000;
    axi_wstrb <= 4'hF;
    axi_awvalid <= 1'b1;
    axi_wvalid <= 1'b1;
    axi_bready <= 1'b0;
    axi_step();
    while (!(aw_taken && w_taken)) axi_step();
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    checks_armed = 1'b0;
    expect_ready_rise = 1'b0;
    scan_en <= 1'b1;
    scan_clocks = 1'b1;
    repeat (64) begin
      clk_step();
      scan_in <= 16'($urandom);
    end
    // back to the functional clocks with axi_clk rising at odd cycles, as from power-up
    if (cycle[0]) clk_step();
    scan_en <= 1'b0;
    scan_in <= '0;
    scan_clocks = 1'b0;
    rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    wait_cycles(6);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    clk_step();
    wait_ready_after_reset();
    wait_cycles(4);
    read_check(REG_FABRIC_BASE);
    read_check(REG_HOP_STEP);
    init_flow(77, 3);
    for (int i = 0; i < 40; i++) void'(offer_ack(random_ack(77 + 6 * (i % 2) + 6 * 12 * (i % 3), now_ns() + 32'(i)), cycle + 2 + i));
    drain();
    check_flow(77);
    check_counters();
  endtask

  // the AXI reset alone: pulses idle, during each kind of transaction, beside ACK traffic
  task automatic test_axi_reset();
    axi_result_t r;
    logic [1:0] resp;
    logic [31:0] value;

    // idle pulses of one and of several cycles
    for (int i = 0; i < 2; i++) begin
      expect_ready_rise = 1'b1;
      axi_step();
      axi_rst_n <= 1'b0;
      repeat (1 + 4 * i) axi_step();
      axi_rst_n <= 1'b1;
      // an access offered in the first cycle after the reset
      write_ok(REG_HOP_STEP, 321 + i);
      read_check(REG_HOP_STEP);
      expect_ready_rise = 1'b0;
    end

    fork
      begin
        longint t;
        t = cycle + 2;
        for (int i = 0; i < 1500; i++) void'(offer_ack(random_ack(6 * (i % 40) + (i % 6), now_ns() + 32'(i)), t + i));
      end
      begin
        // reset while a flow initialization is handed over: it runs once, its response is lost
        for (int k = 0; k < 3; k++) begin
          fork
            init_flow(600 + k, k);
            begin
              axi_step();
              while (!(aw_taken && w_taken)) axi_step();
              repeat (k) axi_step();
              axi_rst_n <= 1'b0;
              repeat (1 + 2 * k) axi_step();
              axi_rst_n <= 1'b1;
            end
          join
          // the next write right after the reset
          write_ok(REG_INCREASE_STEP, 4096);
          read_check(REG_INCREASE_STEP);
        end

        // reset while a parameter write is handed over: the value still applies
        fork
          write_ok(REG_TARGET_RANGE, 12345);
          begin
            axi_step();
            while (!(aw_taken && w_taken)) axi_step();
            axi_rst_n <= 1'b0;
            axi_step();
            axi_rst_n <= 1'b1;
          end
        join
        read_check(REG_TARGET_RANGE);

        // reset while a read is outstanding, and with only the address of a write taken
        fork
          axi_read_raw(REG_CONFIG, r);
          begin
            axi_step();
            while (!ar_taken) axi_step();
            axi_rst_n <= 1'b0;
            axi_step();
            axi_rst_n <= 1'b1;
          end
        join
        if (!r.aborted) fail("read answered across axi_rst_n");
        read_check(REG_CONFIG);
        fork
          axi_write_raw(REG_HOP_STEP, 999, 4'hF, ORDER_AW_FIRST, 20, r);
          begin
            axi_step();
            while (!aw_taken) axi_step();
            axi_rst_n <= 1'b0;
            repeat (2) axi_step();
            axi_rst_n <= 1'b1;
          end
        join
        read_check(REG_HOP_STEP);

        // access offered in the cycle before, at and after the reset edge
        for (int d = -1; d <= 1; d++) begin
          fork
            begin
              axi_result_t rr;
              axi_read_raw(REG_HOP_STEP, rr);
              if (!rr.aborted && (rr.resp !== OKAY || rr.data !== newest_params().hop_step))
                fail($sformatf("read at axi_rst_n offset %0d: data %0d response %b", d, rr.data, rr.resp));
            end
            begin
              repeat (1 + d + 1) axi_step();
              axi_rst_n <= 1'b0;
              axi_step();
              axi_rst_n <= 1'b1;
            end
          join
          wait_axi_cycles(4);
          read_check(REG_HOP_STEP);
        end
      end
    join
    drain();
    for (int k = 0; k < 3; k++) check_flow(600 + k);
    check_flow(6 * 5 + 5);
  endtask

  // random traffic, parameters, commands and scheduler stalls
  function automatic ack_fields_t congested_ack(int handle, logic [31:0] lr);
    ack_fields_t f;
    int kind;
    kind = $urandom_range(0, 99);
    f = random_ack(handle, lr);
    if (kind < 40) begin
      f.sent = lr - $urandom_range(9000, 90000);
      f.remote_send = f.remote_receive + $urandom_range(0, 15000);
    end
    f.nack = (kind >= 94);
    if (kind % 13 == 0) f.packets = $urandom_range(0, 65535);
    return f;
  endfunction

  task automatic test_random();
    int pool [64];
    for (int i = 0; i < 64; i++) pool[i] = $urandom_range(0, FLOWS - 1);
    set_param(REG_TARGET_ALPHA, $urandom_range(0, 40000));
    set_param(REG_HOP_STEP, $urandom_range(0, 2000));
    set_param(REG_DECREASE_CAP, $urandom_range(2000, 4095));
    set_param(REG_DECREASE_GAIN, $urandom_range(2000, 4095));
    for (int i = 0; i < 64; i += 4) begin
      set_param(REG_INIT_WINDOW, $urandom_range(1, 30000));
      for (int j = 0; j < 4; j++) init_flow(pool[i + j], $urandom_range(0, 255));
    end
    for (int phase = 0; phase < 3; phase++) begin
      longint t;
      t = cycle + 3;
      // local time runs fast, so that the once-per-RTT rule lets decreases through
      for (int i = 0; i < 600; i++) begin
        int handle;
        handle = pool[$urandom_range(0, 63)];
        if ($urandom_range(0, 50) == 0) handle = $urandom_range(FLOWS, 2047);
        t += ($urandom_range(0, 3) == 0);
        void'(offer_ack(congested_ack(handle, 32'(phase) * 32'd5_000_000 + 32'(i) * 32'd2500), t));
      end
      fork
        begin
          while (ack_plan.size() > 0) begin
            rate_ready <= ($urandom_range(0, 3) != 0);
            clk_step();
          end
          rate_ready <= 1'b1;
        end
        begin
          repeat (6) begin
            case ($urandom_range(0, 2))
              0: init_flow(pool[$urandom_range(0, 63)], $urandom_range(0, 255));
              1: read_check(REG_INIT_WINDOW);
              2: check_flow(1500);
            endcase
            wait_cycles($urandom_range(0, 50));
          end
        end
      join
      drain();
      set_param(REG_INCREASE_STEP, $urandom_range(0, 9000));
      set_param(REG_WINDOW_MIN, $urandom_range(0, 3000));
      set_param(REG_HOST_TARGET, $urandom_range(2000, 9000));
    end
    for (int i = 0; i < 64; i += 2) check_flow(pool[i]);
  endtask

  // one process a test keeps each test's code apart in the simulator build
  bit test_started;
  bit test_finished;

  initial begin wait (test_started); if (test_name == "workload") begin test_workload(); test_finished = 1'b1; end end
  initial begin wait (test_started); if (test_name == "spacing") begin test_spacing(); test_finished = 1'b1; end end
  initial begin wait (test_started); if (test_name == "banks") begin test_banks(); test_finished = 1'b1; end end
  initial begin wait (test_started); if (test_name == "backpressure") begin test_backpressure(); test_finished = 1'b1; end end
  initial begin wait (test_started); if (test_name == "init_order") begin test_init_order(); test_finished = 1'b1; end end
  initial begin wait (test_started); if (test_name == "arithmetic") begin test_arithmetic(); test_finished = 1'b1; end end
  initial begin wait (test_started); if (test_name == "registers") begin test_registers(); test_finished = 1'b1; end end
  initial begin wait (test_started); if (test_name == "core_reset") begin test_core_reset(); test_finished = 1'b1; end end
  initial begin wait (test_started); if (test_name == "axi_reset") begin test_axi_reset(); test_finished = 1'b1; end end
  initial begin wait (test_started); if (test_name == "random") begin test_random(); test_finished = 1'b1; end end

  // main

  initial begin
    errors = 0;
    error_limit = 20;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941176;
    skew = period_ns / 8.0;
    max_cycles = 200000;
    void'($urandom(seed));
    $display("info: test %s seed %0d clk period %f ns", test_name, seed, period_ns);

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    ack_valid = 1'b0;
    ack_desc = '0;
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
    scan_en = 1'b0;
    scan_in = '0;
    time_base = 32'd1_000_000;
    next_ack_id = 0;
    reset_model();
    for (int h = 0; h < FLOWS; h++) begin
      ops_accepted[h] = 0;
      ops_done[h] = 0;
    end
    started = 1'b1;

    // both resets from power-up
    repeat (6) clk_step();
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    clk_step();
    wait_ready_after_reset();
    wait_cycles(4);

    case (test_name)
      "workload", "spacing", "banks", "backpressure", "init_order", "arithmetic", "registers", "core_reset",
      "axi_reset", "random": begin
        test_started = 1'b1;
        wait (test_finished);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    check_counters();
    $display("info: %0d updates checked, %0d with a decrease, %0d paced, %0d NACKs, at most %0d outstanding",
             updates_seen, decreases_seen, paced_seen, nacks_seen, outstanding_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish(0);
  end

endmodule
