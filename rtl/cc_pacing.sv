module cc_pacing (
  input  logic        clk,
  input  logic [23:0] fabric_window_c13,
  input  logic [23:0] host_window_c13,
  input  logic [23:0] round_trip_c13,
  output logic        host_smaller_c17,
  output logic        paced_c17,
  output logic [15:0] delay_c17
);

  // window sent and its reciprocal
  // Only a window below 4096 is paced, so the reciprocal takes its low 12 bits.
  logic        host_smaller;
  logic [23:0] sent;
  logic [11:0] recip;
  logic [4:0]  shift;

  assign host_smaller = host_window_c13 < fabric_window_c13;
  assign sent = host_smaller ? host_window_c13 : fabric_window_c13;

  cc_recip u_recip (
    .value ({12'd0, sent[11:0]}),
    .recip (recip),
    .shift (shift)
  );

  logic [11:0] recip_c14;
  logic [3:0]  shift_c14;
  logic [23:0] round_trip_c14;
  logic        host_smaller_c14;
  logic        paced_c14;

  always_ff @(posedge clk) begin
    recip_c14 <= recip;
    shift_c14 <= 4'(shift);
    round_trip_c14 <= round_trip_c13;
    host_smaller_c14 <= host_smaller;
    paced_c14 <= sent < 24'd4096;
  end

  // round trip over the window, two registered halves
  logic [35:0] delay_rows [12];

  always_comb begin
    for (int row = 0; row < 12; row++) begin
      delay_rows[row] = recip_c14[row] ? 36'(round_trip_c14) << row : 36'd0;
    end
  end

  logic [35:0] delay_low_c15;
  logic [35:0] delay_high_c15;
  logic [3:0]  shift_c15;
  logic        host_smaller_c15;
  logic        paced_c15;

  always_ff @(posedge clk) begin
    delay_low_c15 <= delay_rows[0] + delay_rows[1] + delay_rows[2] + delay_rows[3] + delay_rows[4] + delay_rows[5];
    delay_high_c15 <= delay_rows[6] + delay_rows[7] + delay_rows[8] + delay_rows[9] + delay_rows[10] + delay_rows[11];
    shift_c15 <= shift_c14;
    host_smaller_c15 <= host_smaller_c14;
    paced_c15 <= paced_c14;
  end

  logic [35:0] delay_full_c16;
  logic        host_smaller_c16;
  logic        paced_c16;

  always_ff @(posedge clk) begin
    delay_full_c16 <= (delay_low_c15 + delay_high_c15) >> shift_c15;
    host_smaller_c16 <= host_smaller_c15;
    paced_c16 <= paced_c15;
  end

  // exponent from the leading one
  logic [5:0] top;

  always_comb begin
    top = 6'd0;
    for (int bit_index = 11; bit_index < 36; bit_index++) begin
      if (delay_full_c16[bit_index]) begin
        top = 6'(bit_index);
      end
    end
  end

  // mantissa
  logic [4:0]  exponent;
  logic [10:0] mantissa;

  assign exponent = (top == 6'd0) ? 5'd0 : 5'(top - 6'd10);
  assign mantissa = 11'(delay_full_c16 >> exponent);

  always_ff @(posedge clk) begin
    delay_c17 <= paced_c16 ? {exponent, mantissa} : 16'd0;
    host_smaller_c17 <= host_smaller_c16;
    paced_c17 <= paced_c16;
  end

endmodule
