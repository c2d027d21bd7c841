module cc_update (
  input  logic        clk,
  input  logic [23:0] window_c6,
  input  logic [11:0] recip_c6,
  input  logic [4:0]  shift_c6,
  input  logic [31:0] increase_c6,
  input  logic        above_c9,
  input  logic [35:0] product_c9,
  input  logic [4:0]  product_shift_c9,
  input  logic        nack_c9,
  input  logic        allowed_c12,
  input  logic        ack_c12,
  input  logic        init_c12,
  input  logic [11:0] decrease_cap,
  input  logic [23:0] window_min,
  input  logic [23:0] window_max,
  input  logic [23:0] init_window,
  output logic [23:0] window_c13
);

  // increase over the larger of the window and 1.0
  logic        at_least_one;
  logic [11:0] increase_recip;
  logic [4:0]  increase_shift;
  logic [43:0] increase_rows [12];

  assign at_least_one = window_c6[23:12] != 12'd0;
  assign increase_recip = at_least_one ? recip_c6 : 12'd4080;
  assign increase_shift = at_least_one ? shift_c6 : 5'd12;

  always_comb begin
    for (int row = 0; row < 12; row++) begin
      increase_rows[row] = increase_recip[row] ? 44'(increase_c6) << row : 44'd0;
    end
  end

  logic [43:0] increase_low_c7;
  logic [43:0] increase_high_c7;
  logic [4:0]  increase_shift_c7;
  logic [23:0] window_c7;

  always_ff @(posedge clk) begin
    increase_low_c7 <= increase_rows[0] + increase_rows[1] + increase_rows[2]
                     + increase_rows[3] + increase_rows[4] + increase_rows[5];
    increase_high_c7 <= increase_rows[6] + increase_rows[7] + increase_rows[8]
                      + increase_rows[9] + increase_rows[10] + increase_rows[11];
    increase_shift_c7 <= increase_shift;
    window_c7 <= window_c6;
  end

  logic [43:0] step;
  logic [23:0] step_c8;
  logic [23:0] window_c8;

  assign step = (increase_low_c7 + increase_high_c7) >> increase_shift_c7;

  always_ff @(posedge clk) begin
    step_c8 <= (step[43:24] != 20'd0) ? 24'hffffff : step[23:0];
    window_c8 <= window_c7;
  end

  logic [24:0] increased;
  logic [23:0] increased_c9;
  logic [23:0] window_c9;

  assign increased = window_c8 + step_c8;

  always_ff @(posedge clk) begin
    increased_c9 <= increased[24] ? 24'hffffff : increased[23:0];
    window_c9 <= window_c8;
  end

  // decrease factor
  logic [35:0] factor_full;
  logic [11:0] factor;
  logic [12:0] keep_share;

  assign factor_full = product_c9 >> product_shift_c9;

  always_comb begin
    if (nack_c9 || factor_full > 36'(decrease_cap)) begin
      factor = decrease_cap;
    end else begin
      factor = factor_full[11:0];
    end
  end

  assign keep_share = 13'd4096 - 13'(factor);

  logic [12:0] keep_share_c10;
  logic        decrease_c10;
  logic [23:0] increased_c10;
  logic [23:0] window_c10;

  always_ff @(posedge clk) begin
    keep_share_c10 <= keep_share;
    decrease_c10 <= nack_c9 || above_c9;
    increased_c10 <= increased_c9;
    window_c10 <= window_c9;
  end

  // window times the share kept, two registered halves
  logic [36:0] decrease_rows [13];

  always_comb begin
    for (int row = 0; row < 13; row++) begin
      decrease_rows[row] = keep_share_c10[row] ? 37'(window_c10) << row : 37'd0;
    end
  end

  logic [36:0] decrease_low_c11;
  logic [36:0] decrease_high_c11;
  logic        decrease_c11;
  logic [23:0] increased_c11;
  logic [23:0] window_c11;

  always_ff @(posedge clk) begin
    decrease_low_c11 <= decrease_rows[0] + decrease_rows[1] + decrease_rows[2] + decrease_rows[3]
                      + decrease_rows[4] + decrease_rows[5] + decrease_rows[6];
    decrease_high_c11 <= decrease_rows[7] + decrease_rows[8] + decrease_rows[9]
                       + decrease_rows[10] + decrease_rows[11] + decrease_rows[12];
    decrease_c11 <= decrease_c10;
    increased_c11 <= increased_c10;
    window_c11 <= window_c10;
  end

  logic [36:0] decreased;
  logic [23:0] decreased_c12;
  logic        decrease_c12;
  logic [23:0] increased_c12;
  logic [23:0] window_c12;

  assign decreased = decrease_low_c11 + decrease_high_c11;

  always_ff @(posedge clk) begin
    decreased_c12 <= 24'(decreased >> 12);
    decrease_c12 <= decrease_c11;
    increased_c12 <= increased_c11;
    window_c12 <= window_c11;
  end

  // choice and clamp
  logic [23:0] lower_bound;
  logic [23:0] updated;
  logic [23:0] raised;
  logic [23:0] clamped;

  assign lower_bound = (window_min == 24'd0) ? 24'd1 : window_min;

  always_comb begin
    if (!decrease_c12) begin
      updated = increased_c12;
    end else if (allowed_c12) begin
      updated = decreased_c12;
    end else begin
      updated = window_c12;
    end
  end

  assign raised = (updated < lower_bound) ? lower_bound : updated;
  assign clamped = (raised > window_max) ? window_max : raised;

  always_ff @(posedge clk) begin
    if (ack_c12) begin
      window_c13 <= clamped;
    end else if (init_c12) begin
      window_c13 <= init_window;
    end else begin
      window_c13 <= window_c12;
    end
  end

endmodule
