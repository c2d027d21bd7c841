package cc_model_pkg;

  localparam int NUM_BANKS = 6;
  localparam int FLOWS = 256 * NUM_BANKS;

  typedef struct packed {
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
  } params_t;

  typedef struct packed {
    logic [23:0] fabric_window;
    logic [23:0] host_window;
    logic [7:0]  hops;
    logic [31:0] last_decrease;
    logic [23:0] last_rtt;
    logic [15:0] pacing;
  } flow_t;

  typedef struct packed {
    logic [11:0] r;
    logic [5:0]  p;
  } recip_t;

  // register offsets
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONFIG          = 12'h004;
  localparam logic [11:0] REG_FABRIC_BASE     = 12'h010;
  localparam logic [11:0] REG_HOP_STEP        = 12'h014;
  localparam logic [11:0] REG_TARGET_RANGE    = 12'h018;
  localparam logic [11:0] REG_TARGET_ALPHA    = 12'h01C;
  localparam logic [11:0] REG_HOST_TARGET     = 12'h020;
  localparam logic [11:0] REG_INCREASE_STEP   = 12'h024;
  localparam logic [11:0] REG_DECREASE_GAIN   = 12'h028;
  localparam logic [11:0] REG_DECREASE_CAP    = 12'h02C;
  localparam logic [11:0] REG_WINDOW_MIN      = 12'h030;
  localparam logic [11:0] REG_WINDOW_MAX      = 12'h034;
  localparam logic [11:0] REG_INIT_WINDOW     = 12'h038;
  localparam logic [11:0] REG_FLOW_CMD        = 12'h040;
  localparam logic [11:0] REG_FLOW_STATE_A_LO = 12'h044;
  localparam logic [11:0] REG_FLOW_STATE_A_HI = 12'h048;
  localparam logic [11:0] REG_FLOW_STATE_B_LO = 12'h04C;
  localparam logic [11:0] REG_FLOW_STATE_B_HI = 12'h050;
  localparam logic [11:0] REG_ACK_COUNT       = 12'h060;
  localparam logic [11:0] REG_RANGE_DROPS     = 12'h064;
  localparam logic [11:0] REG_DECREASES       = 12'h068;

  localparam logic [31:0] ID_VALUE     = 32'h4343_0100;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_6006;

  localparam logic [23:0] SWEEP_WINDOW = 24'd40960;

  // register map

  typedef enum int { REG_NONE, REG_RO, REG_RW } reg_kind_t;

  function automatic reg_kind_t reg_kind(logic [11:0] offset);
    case ({offset[11:2], 2'b00})
      REG_ID, REG_CONFIG,
      REG_FLOW_STATE_A_LO, REG_FLOW_STATE_A_HI, REG_FLOW_STATE_B_LO, REG_FLOW_STATE_B_HI,
      REG_ACK_COUNT, REG_RANGE_DROPS, REG_DECREASES:
        return REG_RO;
      REG_FABRIC_BASE, REG_HOP_STEP, REG_TARGET_RANGE, REG_TARGET_ALPHA, REG_HOST_TARGET,
      REG_INCREASE_STEP, REG_DECREASE_GAIN, REG_DECREASE_CAP, REG_WINDOW_MIN, REG_WINDOW_MAX,
      REG_INIT_WINDOW, REG_FLOW_CMD:
        return REG_RW;
      default:
        return REG_NONE;
    endcase
  endfunction

  function automatic logic [31:0] reg_mask(logic [11:0] offset);
    case ({offset[11:2], 2'b00})
      REG_FABRIC_BASE, REG_TARGET_RANGE, REG_TARGET_ALPHA, REG_HOST_TARGET,
      REG_WINDOW_MIN, REG_WINDOW_MAX, REG_INIT_WINDOW:
        return 32'h00FF_FFFF;
      REG_HOP_STEP, REG_INCREASE_STEP:
        return 32'h0000_FFFF;
      REG_DECREASE_GAIN, REG_DECREASE_CAP:
        return 32'h0000_0FFF;
      REG_FLOW_CMD:
        return 32'h01FF_07FF;
      default:
        return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic params_t reset_params();
    params_t prm;
    prm.fabric_base = 24'd8000;
    prm.hop_step = 16'd500;
    prm.target_range = 24'd10000;
    prm.target_alpha = 24'd5000;
    prm.host_target = 24'd5000;
    prm.increase_step = 16'd4096;
    prm.decrease_gain = 12'd3277;
    prm.decrease_cap = 12'd2048;
    prm.window_min = 24'd1;
    prm.window_max = 24'hFF_FFFF;
    prm.init_window = 24'd40960;
    return prm;
  endfunction

  function automatic logic [31:0] param_read(params_t prm, logic [11:0] offset);
    case ({offset[11:2], 2'b00})
      REG_FABRIC_BASE:   return 32'(prm.fabric_base);
      REG_HOP_STEP:      return 32'(prm.hop_step);
      REG_TARGET_RANGE:  return 32'(prm.target_range);
      REG_TARGET_ALPHA:  return 32'(prm.target_alpha);
      REG_HOST_TARGET:   return 32'(prm.host_target);
      REG_INCREASE_STEP: return 32'(prm.increase_step);
      REG_DECREASE_GAIN: return 32'(prm.decrease_gain);
      REG_DECREASE_CAP:  return 32'(prm.decrease_cap);
      REG_WINDOW_MIN:    return 32'(prm.window_min);
      REG_WINDOW_MAX:    return 32'(prm.window_max);
      REG_INIT_WINDOW:   return 32'(prm.init_window);
      default:           return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  function automatic params_t param_write(params_t prm, logic [11:0] offset, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    value = strobe_merge(param_read(prm, offset), data, strobe) & reg_mask(offset);
    case ({offset[11:2], 2'b00})
      REG_FABRIC_BASE:   prm.fabric_base = value[23:0];
      REG_HOP_STEP:      prm.hop_step = value[15:0];
      REG_TARGET_RANGE:  prm.target_range = value[23:0];
      REG_TARGET_ALPHA:  prm.target_alpha = value[23:0];
      REG_HOST_TARGET:   prm.host_target = value[23:0];
      REG_INCREASE_STEP: prm.increase_step = value[15:0];
      REG_DECREASE_GAIN: prm.decrease_gain = value[11:0];
      REG_DECREASE_CAP:  prm.decrease_cap = value[11:0];
      REG_WINDOW_MIN:    prm.window_min = value[23:0];
      REG_WINDOW_MAX:    prm.window_max = value[23:0];
      REG_INIT_WINDOW:   prm.init_window = value[23:0];
      default: ;
    endcase
    return prm;
  endfunction

  // descriptor fields

  function automatic logic [10:0] desc_handle(logic [191:0] desc);
    return desc[10:0];
  endfunction

  function automatic logic [191:0] make_desc(logic [10:0] handle, logic [31:0] sent, logic [31:0] remote_receive,
                                             logic [31:0] remote_send, logic [31:0] local_receive, logic [7:0] hops,
                                             logic [15:0] packets, logic [2:0] traffic_class, logic nack,
                                             logic [24:0] reserved);
    logic [191:0] desc;
    desc[10:0] = handle;
    desc[42:11] = sent;
    desc[74:43] = remote_receive;
    desc[106:75] = remote_send;
    desc[138:107] = local_receive;
    desc[146:139] = hops;
    desc[162:147] = packets;
    desc[165:163] = traffic_class;
    desc[166] = nack;
    desc[191:167] = reserved;
    return desc;
  endfunction

  // flow state words

  function automatic logic [63:0] word_a(flow_t st);
    return {st.last_decrease[31:24], st.hops, st.host_window, st.fabric_window};
  endfunction

  function automatic logic [63:0] word_b(flow_t st);
    return {st.pacing, st.last_rtt, st.last_decrease[23:0]};
  endfunction

  function automatic flow_t sweep_state();
    flow_t st;
    st = '0;
    st.fabric_window = SWEEP_WINDOW;
    st.host_window = SWEEP_WINDOW;
    return st;
  endfunction

  // reciprocal

  function automatic logic [11:0] recip_table(int unsigned i);
    return 12'((((64'd1 << 21) / (64'd257 + 64'(2 * i))) + 64'd1) >> 1);
  endfunction

  function automatic recip_t rc(logic [31:0] x);
    recip_t result;
    int p;
    int unsigned i;
    if (x == 0) x = 32'd1;
    p = 31;
    while (!x[p]) p--;
    if (p >= 7) i = (x >> (p - 7)) & 32'd127;
    else i = (x << (7 - p)) & 32'd127;
    result.r = recip_table(i);
    result.p = 6'(p);
    return result;
  endfunction

  function automatic logic [23:0] sat24(logic [63:0] x);
    return (x > 64'hFF_FFFF) ? 24'hFF_FFFF : x[23:0];
  endfunction

  function automatic logic [63:0] min64(logic [63:0] a, logic [63:0] b);
    return (a < b) ? a : b;
  endfunction

  // pacing format: {exponent[4:0], mantissa[10:0]}
  function automatic logic [15:0] pacing_format(logic [63:0] delay);
    int top;
    int e;
    logic [63:0] mantissa;
    if (delay < 64'd2048) return {5'd0, delay[10:0]};
    top = 63;
    while (!delay[top]) top--;
    e = top - 10;
    mantissa = delay >> e;
    return {5'(e), mantissa[10:0]};
  endfunction

  function automatic logic [15:0] pacing_delay(logic [23:0] window_sent, logic [23:0] rtt);
    recip_t rs;
    logic [63:0] delay;
    if (window_sent >= 24'd4096) return 16'd0;
    rs = rc(32'(window_sent));
    delay = (64'(rtt) * 64'(rs.r)) >> rs.p;
    return pacing_format(delay);
  endfunction

  // one window through the loop
  typedef struct {
    logic        above;
    logic [11:0] factor;
    logic [23:0] up;
  } window_terms_t;

  function automatic window_terms_t window_terms(params_t prm, logic [23:0] window, logic [23:0] delay,
                                                 logic [23:0] target, logic [23:0] range, logic [23:0] alpha,
                                                 logic [31:0] increase);
    window_terms_t t;
    recip_t rd, rw, rcl;
    logic [63:0] g, excess, p_term, q_term, a_term, term, cut, scaled;

    rd = rc(32'(delay));
    g = (64'(prm.decrease_gain) * 64'(rd.r)) >> 12;
    excess = (delay > target) ? 64'(delay - target) : 64'd0;
    p_term = g * excess;
    q_term = g * 64'(range);
    a_term = g * 64'(alpha);

    rw = rc(32'(window));
    term = min64(64'(range), (64'(alpha) * 64'(rw.r)) >> rw.p);
    t.above = (delay > target) && (64'(delay - target) > term);
    cut = min64(q_term, (a_term * 64'(rw.r)) >> rw.p);
    t.factor = 12'd0;
    if (t.above && p_term > cut) begin
      scaled = (p_term - cut) >> rd.p;
      t.factor = 12'(min64(64'(prm.decrease_cap), scaled));
    end

    rcl = rc((window > 24'd4096) ? 32'(window) : 32'd4096);
    t.up = sat24((64'(increase) * 64'(rcl.r)) >> rcl.p);
    return t;
  endfunction

  function automatic logic [23:0] window_down(logic [23:0] window, logic [11:0] factor);
    return 24'((64'(window) * (64'd4096 - 64'(factor))) >> 12);
  endfunction

  function automatic logic [23:0] window_clamp(params_t prm, logic [23:0] window);
    logic [23:0] low;
    low = (prm.window_min > 24'd1) ? prm.window_min : 24'd1;
    if (window < low) window = low;
    if (window > prm.window_max) window = prm.window_max;
    return window;
  endfunction

  function automatic logic [63:0] make_update(logic [10:0] handle, logic [23:0] window_sent, logic [15:0] pacing,
                                              logic init, logic decrease, logic host_smaller, logic nack);
    logic [63:0] update;
    update = '0;
    update[10:0] = handle;
    update[34:11] = window_sent;
    update[50:35] = pacing;
    update[51] = window_sent < 24'd4096;
    update[52] = init;
    update[53] = decrease;
    update[54] = host_smaller;
    update[55] = nack;
    return update;
  endfunction

  // one ACK or NACK on a flow
  function automatic void ack_step(input params_t prm, input flow_t st, input logic [191:0] desc,
                                   output flow_t next, output logic [63:0] update);
    logic [10:0] handle;
    logic [31:0] sent, remote_receive, remote_send, local_receive;
    logic [7:0]  hops;
    logic [15:0] packets;
    logic        nack;
    logic [31:0] rtt32, host32, fabric32, elapsed;
    logic [23:0] rtt, host, fabric, fabric_target, fabric_new, host_new, window_sent, r;
    logic [31:0] increase;
    logic        allowed, decrease;
    window_terms_t ft, ht;

    handle = desc[10:0];
    sent = desc[42:11];
    remote_receive = desc[74:43];
    remote_send = desc[106:75];
    local_receive = desc[138:107];
    hops = desc[146:139];
    packets = desc[162:147];
    nack = desc[166];

    // delay split
    rtt32 = local_receive - sent;
    host32 = remote_send - remote_receive;
    fabric32 = (host32 <= rtt32) ? rtt32 - host32 : 32'd0;
    rtt = sat24(64'(rtt32));
    host = sat24(64'(host32));
    fabric = sat24(64'(fabric32));

    // per-ACK terms and loop
    fabric_target = sat24(64'(prm.fabric_base) + 64'(prm.hop_step) * 64'(hops));
    increase = 32'(prm.increase_step) * 32'(packets);
    ft = window_terms(prm, st.fabric_window, fabric, fabric_target, prm.target_range, prm.target_alpha, increase);
    ht = window_terms(prm, st.host_window, host, prm.host_target, 24'd0, 24'd0, increase);

    // once per RTT
    elapsed = local_receive - st.last_decrease;
    allowed = nack ? (elapsed >= 32'(st.last_rtt)) : (elapsed >= rtt32);

    if (nack) begin
      fabric_new = allowed ? window_down(st.fabric_window, prm.decrease_cap) : st.fabric_window;
      host_new = allowed ? window_down(st.host_window, prm.decrease_cap) : st.host_window;
    end else begin
      if (ft.above) fabric_new = allowed ? window_down(st.fabric_window, ft.factor) : st.fabric_window;
      else fabric_new = sat24(64'(st.fabric_window) + 64'(ft.up));
      if (ht.above) host_new = allowed ? window_down(st.host_window, ht.factor) : st.host_window;
      else host_new = sat24(64'(st.host_window) + 64'(ht.up));
    end
    fabric_new = window_clamp(prm, fabric_new);
    host_new = window_clamp(prm, host_new);
    decrease = allowed && (nack || ft.above || ht.above);

    next = st;
    next.fabric_window = fabric_new;
    next.host_window = host_new;
    next.hops = hops;
    if (decrease) next.last_decrease = local_receive;
    if (!nack) next.last_rtt = rtt;

    // pacing
    window_sent = (host_new < fabric_new) ? host_new : fabric_new;
    r = nack ? st.last_rtt : rtt;
    next.pacing = pacing_delay(window_sent, r);

    update = make_update(handle, window_sent, next.pacing, 1'b0, decrease, host_new < fabric_new, nack);
  endfunction

  // flow initialization from FLOW_CMD
  function automatic void init_step(input params_t prm, input logic [10:0] handle, input logic [7:0] hops,
                                    output flow_t next, output logic [63:0] update);
    next = '0;
    next.fabric_window = prm.init_window;
    next.host_window = prm.init_window;
    next.hops = hops;
    update = make_update(handle, prm.init_window, 16'd0, 1'b1, 1'b0, 1'b0, 1'b0);
  endfunction

  // a flow read reports the stored state
  function automatic flow_t read_step(flow_t st);
    return st;
  endfunction

  function automatic logic [15:0] read_pacing(flow_t st);
    logic [23:0] window_sent;
    window_sent = (st.host_window < st.fabric_window) ? st.host_window : st.fabric_window;
    return pacing_delay(window_sent, st.last_rtt);
  endfunction

endpackage
