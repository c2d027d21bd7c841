module cc_target (
  input  logic        clk,
  input  logic [7:0]  hops_c1,
  input  logic [15:0] acked_c1,
  input  logic [23:0] fabric_c2,
  input  logic [23:0] host_c2,
  input  logic [11:0] window_recip_c6,
  input  logic [4:0]  window_shift_c6,
  input  logic [23:0] fabric_base,
  input  logic [15:0] hop_step,
  input  logic [23:0] target_range,
  input  logic [23:0] target_alpha,
  input  logic [23:0] host_target,
  input  logic [15:0] increase_step,
  input  logic [11:0] decrease_gain,
  output logic [31:0] increase_c6,
  output logic        fabric_above_c9,
  output logic [35:0] fabric_product_c9,
  output logic [4:0]  fabric_shift_c9,
  output logic        host_above_c9,
  output logic [35:0] host_product_c9,
  output logic [4:0]  host_shift_c9
);

  // fabric target base
  logic [23:0] hop_rows [8];
  logic [24:0] target_sum;
  logic [23:0] fabric_target_c2;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      hop_rows[row] = hops_c1[row] ? 24'(hop_step) << row : 24'd0;
    end
  end

  assign target_sum = 25'(fabric_base) + hop_rows[0] + hop_rows[1] + hop_rows[2] + hop_rows[3]
                    + hop_rows[4] + hop_rows[5] + hop_rows[6] + hop_rows[7];

  logic [15:0] acked_c2;

  always_ff @(posedge clk) begin
    fabric_target_c2 <= target_sum[24] ? 24'hffffff : target_sum[23:0];
    acked_c2 <= acked_c1;
  end

  // reciprocal of the delays, excess over target
  logic [11:0] fabric_recip;
  logic [4:0]  fabric_shift;
  logic [11:0] host_recip;
  logic [4:0]  host_shift;

  cc_recip u_fabric_recip (
    .value (fabric_c2),
    .recip (fabric_recip),
    .shift (fabric_shift)
  );

  cc_recip u_host_recip (
    .value (host_c2),
    .recip (host_recip),
    .shift (host_shift)
  );

  logic [11:0] fabric_recip_c3;
  logic [11:0] host_recip_c3;
  logic [4:0]  fabric_shift_c3;
  logic [4:0]  host_shift_c3;
  logic [23:0] fabric_excess_c3;
  logic [23:0] host_excess_c3;
  logic [15:0] acked_c3;

  always_ff @(posedge clk) begin
    fabric_recip_c3 <= fabric_recip;
    host_recip_c3 <= host_recip;
    fabric_shift_c3 <= fabric_shift;
    host_shift_c3 <= host_shift;
    fabric_excess_c3 <= (fabric_c2 > fabric_target_c2) ? fabric_c2 - fabric_target_c2 : 24'd0;
    host_excess_c3 <= (host_c2 > host_target) ? host_c2 - host_target : 24'd0;
    acked_c3 <= acked_c2;
  end

  // gain over delay
  logic [23:0] fabric_gain_rows [12];
  logic [23:0] host_gain_rows [12];
  logic [23:0] fabric_gain_sum;
  logic [23:0] host_gain_sum;

  always_comb begin
    for (int row = 0; row < 12; row++) begin
      fabric_gain_rows[row] = fabric_recip_c3[row] ? 24'(decrease_gain) << row : 24'd0;
      host_gain_rows[row] = host_recip_c3[row] ? 24'(decrease_gain) << row : 24'd0;
    end
  end

  assign fabric_gain_sum = fabric_gain_rows[0] + fabric_gain_rows[1] + fabric_gain_rows[2] + fabric_gain_rows[3]
                         + fabric_gain_rows[4] + fabric_gain_rows[5] + fabric_gain_rows[6] + fabric_gain_rows[7]
                         + fabric_gain_rows[8] + fabric_gain_rows[9] + fabric_gain_rows[10] + fabric_gain_rows[11];
  assign host_gain_sum = host_gain_rows[0] + host_gain_rows[1] + host_gain_rows[2] + host_gain_rows[3]
                       + host_gain_rows[4] + host_gain_rows[5] + host_gain_rows[6] + host_gain_rows[7]
                       + host_gain_rows[8] + host_gain_rows[9] + host_gain_rows[10] + host_gain_rows[11];

  logic [11:0] fabric_gain_c4;
  logic [11:0] host_gain_c4;
  logic [4:0]  fabric_shift_c4;
  logic [4:0]  host_shift_c4;
  logic [23:0] fabric_excess_c4;
  logic [23:0] host_excess_c4;
  logic        fabric_over_range_c4;
  logic [15:0] acked_c4;

  always_ff @(posedge clk) begin
    fabric_gain_c4 <= 12'(fabric_gain_sum >> 12);
    host_gain_c4 <= 12'(host_gain_sum >> 12);
    fabric_shift_c4 <= fabric_shift_c3;
    host_shift_c4 <= host_shift_c3;
    fabric_excess_c4 <= fabric_excess_c3;
    host_excess_c4 <= host_excess_c3;
    fabric_over_range_c4 <= fabric_excess_c3 > target_range;
    acked_c4 <= acked_c3;
  end

  // products of the gain, two registered halves each
  logic [35:0] fabric_excess_rows [12];
  logic [35:0] host_excess_rows [12];
  logic [35:0] range_rows [12];
  logic [35:0] alpha_rows [12];
  logic [31:0] increase_rows [16];

  always_comb begin
    for (int row = 0; row < 12; row++) begin
      fabric_excess_rows[row] = fabric_gain_c4[row] ? 36'(fabric_excess_c4) << row : 36'd0;
      host_excess_rows[row] = host_gain_c4[row] ? 36'(host_excess_c4) << row : 36'd0;
      range_rows[row] = fabric_gain_c4[row] ? 36'(target_range) << row : 36'd0;
      alpha_rows[row] = fabric_gain_c4[row] ? 36'(target_alpha) << row : 36'd0;
    end
    for (int row = 0; row < 16; row++) begin
      increase_rows[row] = acked_c4[row] ? 32'(increase_step) << row : 32'd0;
    end
  end

  logic [35:0] fabric_excess_low_c5;
  logic [35:0] fabric_excess_high_c5;
  logic [35:0] host_excess_low_c5;
  logic [35:0] host_excess_high_c5;
  logic [35:0] range_low_c5;
  logic [35:0] range_high_c5;
  logic [35:0] alpha_low_c5;
  logic [35:0] alpha_high_c5;
  logic [31:0] increase_low_c5;
  logic [31:0] increase_high_c5;
  logic [4:0]  fabric_shift_c5;
  logic [4:0]  host_shift_c5;
  logic [23:0] fabric_excess_c5;
  logic        fabric_over_range_c5;
  logic        host_above_c5;

  always_ff @(posedge clk) begin
    fabric_excess_low_c5 <= fabric_excess_rows[0] + fabric_excess_rows[1] + fabric_excess_rows[2]
                          + fabric_excess_rows[3] + fabric_excess_rows[4] + fabric_excess_rows[5];
    fabric_excess_high_c5 <= fabric_excess_rows[6] + fabric_excess_rows[7] + fabric_excess_rows[8]
                           + fabric_excess_rows[9] + fabric_excess_rows[10] + fabric_excess_rows[11];
    host_excess_low_c5 <= host_excess_rows[0] + host_excess_rows[1] + host_excess_rows[2]
                        + host_excess_rows[3] + host_excess_rows[4] + host_excess_rows[5];
    host_excess_high_c5 <= host_excess_rows[6] + host_excess_rows[7] + host_excess_rows[8]
                         + host_excess_rows[9] + host_excess_rows[10] + host_excess_rows[11];
    range_low_c5 <= range_rows[0] + range_rows[1] + range_rows[2]
                  + range_rows[3] + range_rows[4] + range_rows[5];
    range_high_c5 <= range_rows[6] + range_rows[7] + range_rows[8]
                   + range_rows[9] + range_rows[10] + range_rows[11];
    alpha_low_c5 <= alpha_rows[0] + alpha_rows[1] + alpha_rows[2]
                  + alpha_rows[3] + alpha_rows[4] + alpha_rows[5];
    alpha_high_c5 <= alpha_rows[6] + alpha_rows[7] + alpha_rows[8]
                   + alpha_rows[9] + alpha_rows[10] + alpha_rows[11];
    increase_low_c5 <= increase_rows[0] + increase_rows[1] + increase_rows[2] + increase_rows[3]
                     + increase_rows[4] + increase_rows[5] + increase_rows[6] + increase_rows[7];
    increase_high_c5 <= increase_rows[8] + increase_rows[9] + increase_rows[10] + increase_rows[11]
                      + increase_rows[12] + increase_rows[13] + increase_rows[14] + increase_rows[15];
    fabric_shift_c5 <= fabric_shift_c4;
    host_shift_c5 <= host_shift_c4;
    fabric_excess_c5 <= fabric_excess_c4;
    fabric_over_range_c5 <= fabric_over_range_c4;
    host_above_c5 <= host_excess_c4 != 24'd0;
  end

  logic [35:0] fabric_excess_product_c6;
  logic [35:0] host_excess_product_c6;
  logic [35:0] range_product_c6;
  logic [35:0] alpha_product_c6;
  logic [4:0]  fabric_shift_c6;
  logic [4:0]  host_shift_c6;
  logic [23:0] fabric_excess_c6;
  logic        fabric_over_range_c6;
  logic        host_above_c6;

  always_ff @(posedge clk) begin
    fabric_excess_product_c6 <= fabric_excess_low_c5 + fabric_excess_high_c5;
    host_excess_product_c6 <= host_excess_low_c5 + host_excess_high_c5;
    range_product_c6 <= range_low_c5 + range_high_c5;
    alpha_product_c6 <= alpha_low_c5 + alpha_high_c5;
    increase_c6 <= increase_low_c5 + increase_high_c5;
    fabric_shift_c6 <= fabric_shift_c5;
    host_shift_c6 <= host_shift_c5;
    fabric_excess_c6 <= fabric_excess_c5;
    fabric_over_range_c6 <= fabric_over_range_c5;
    host_above_c6 <= host_above_c5;
  end

  // window term of the target and the cut, over the fabric window
  logic [47:0] cut_rows [12];
  logic [35:0] term_rows [12];

  always_comb begin
    for (int row = 0; row < 12; row++) begin
      cut_rows[row] = window_recip_c6[row] ? 48'(alpha_product_c6) << row : 48'd0;
      term_rows[row] = window_recip_c6[row] ? 36'(target_alpha) << row : 36'd0;
    end
  end

  logic [47:0] cut_low_c7;
  logic [47:0] cut_high_c7;
  logic [35:0] term_low_c7;
  logic [35:0] term_high_c7;
  logic [4:0]  window_shift_c7;
  logic [35:0] fabric_excess_product_c7;
  logic [35:0] host_excess_product_c7;
  logic [35:0] range_product_c7;
  logic [4:0]  fabric_shift_c7;
  logic [4:0]  host_shift_c7;
  logic [23:0] fabric_excess_c7;
  logic        fabric_over_range_c7;
  logic        host_above_c7;

  always_ff @(posedge clk) begin
    cut_low_c7 <= cut_rows[0] + cut_rows[1] + cut_rows[2] + cut_rows[3] + cut_rows[4] + cut_rows[5];
    cut_high_c7 <= cut_rows[6] + cut_rows[7] + cut_rows[8] + cut_rows[9] + cut_rows[10] + cut_rows[11];
    term_low_c7 <= term_rows[0] + term_rows[1] + term_rows[2] + term_rows[3] + term_rows[4] + term_rows[5];
    term_high_c7 <= term_rows[6] + term_rows[7] + term_rows[8] + term_rows[9] + term_rows[10] + term_rows[11];
    window_shift_c7 <= window_shift_c6;
    fabric_excess_product_c7 <= fabric_excess_product_c6;
    host_excess_product_c7 <= host_excess_product_c6;
    range_product_c7 <= range_product_c6;
    fabric_shift_c7 <= fabric_shift_c6;
    host_shift_c7 <= host_shift_c6;
    fabric_excess_c7 <= fabric_excess_c6;
    fabric_over_range_c7 <= fabric_over_range_c6;
    host_above_c7 <= host_above_c6;
  end

  // Both are clamped later against values of 36 and 24 bits, so they are
  // saturated to those widths here to narrow the registers.
  logic [47:0] cut_full;
  logic [35:0] term_full;

  assign cut_full = (cut_low_c7 + cut_high_c7) >> window_shift_c7;
  assign term_full = (term_low_c7 + term_high_c7) >> window_shift_c7;

  logic [35:0] cut_c8;
  logic [23:0] term_c8;
  logic [35:0] fabric_excess_product_c8;
  logic [35:0] host_excess_product_c8;
  logic [35:0] range_product_c8;
  logic [4:0]  fabric_shift_c8;
  logic [4:0]  host_shift_c8;
  logic [23:0] fabric_excess_c8;
  logic        fabric_over_range_c8;
  logic        host_above_c8;

  always_ff @(posedge clk) begin
    cut_c8 <= (cut_full[47:36] != 12'd0) ? {36{1'b1}} : cut_full[35:0];
    term_c8 <= (term_full[35:24] != 12'd0) ? 24'hffffff : term_full[23:0];
    fabric_excess_product_c8 <= fabric_excess_product_c7;
    host_excess_product_c8 <= host_excess_product_c7;
    range_product_c8 <= range_product_c7;
    fabric_shift_c8 <= fabric_shift_c7;
    host_shift_c8 <= host_shift_c7;
    fabric_excess_c8 <= fabric_excess_c7;
    fabric_over_range_c8 <= fabric_over_range_c7;
    host_above_c8 <= host_above_c7;
  end

  // above target, excess product less the cut
  logic [35:0] cut;

  assign cut = (cut_c8 < range_product_c8) ? cut_c8 : range_product_c8;

  always_ff @(posedge clk) begin
    fabric_above_c9 <= fabric_over_range_c8 || (fabric_excess_c8 > term_c8);
    fabric_product_c9 <= (fabric_excess_product_c8 > cut) ? fabric_excess_product_c8 - cut : 36'd0;
    fabric_shift_c9 <= fabric_shift_c8;
    host_above_c9 <= host_above_c8;
    host_product_c9 <= host_excess_product_c8;
    host_shift_c9 <= host_shift_c8;
  end

endmodule
