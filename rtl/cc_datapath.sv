module cc_datapath (
  input  logic              clk,
  input  logic [1:0]        op_kind_c1,
  input  logic              nack_c1,
  input  logic [31:0]       sent_c1,
  input  logic [31:0]       remote_receive_c1,
  input  logic [31:0]       remote_send_c1,
  input  logic [31:0]       local_receive_c1,
  input  logic [7:0]        hops_c1,
  input  logic [15:0]       acked_c1,
  input  logic [23:0]       fabric_base,
  input  logic [15:0]       hop_step,
  input  logic [23:0]       target_range,
  input  logic [23:0]       target_alpha,
  input  logic [23:0]       host_target,
  input  logic [15:0]       increase_step,
  input  logic [11:0]       decrease_gain,
  input  logic [11:0]       decrease_cap,
  input  logic [23:0]       window_min,
  input  logic [23:0]       window_max,
  input  logic [23:0]       init_window,
  input  logic [63:0]       state_a_c4,
  input  logic [63:0]       state_b_c4,
  output logic [3:0][63:0]  forward_a,
  output logic [3:0][63:0]  forward_b,
  output logic [63:0]       state_a_c18,
  output logic [63:0]       state_b_c18,
  output logic [63:11]      rate_c17
);

  // operation kind by cycle
  // Any kind other than an ACK or an initialization leaves the state as read.
  logic        ack;
  logic        init;
  logic [12:2] ack_stage;
  logic [17:2] init_stage;
  logic [17:2] nack_stage;

  assign ack = op_kind_c1 == 2'd0;
  assign init = op_kind_c1 == 2'd1;

  always_ff @(posedge clk) begin
    ack_stage[2] <= ack;
    ack_stage[12:3] <= ack_stage[11:2];
    init_stage[2] <= init;
    init_stage[17:3] <= init_stage[16:2];
    nack_stage[2] <= ack && nack_c1;
    nack_stage[17:3] <= nack_stage[16:2];
  end

  // delay split
  logic [31:0] round_trip_full_c2;
  logic [23:0] round_trip_c2;
  logic [23:0] host_c2;
  logic [23:0] fabric_c2;

  cc_delay u_delay (
    .clk                (clk),
    .sent_c1            (sent_c1),
    .remote_receive_c1  (remote_receive_c1),
    .remote_send_c1     (remote_send_c1),
    .local_receive_c1   (local_receive_c1),
    .round_trip_full_c2 (round_trip_full_c2),
    .round_trip_c2      (round_trip_c2),
    .host_c2            (host_c2),
    .fabric_c2          (fabric_c2)
  );

  // descriptor fields up to the loop
  logic [31:0] local_receive_stage [2:9];
  logic [7:0]  hops_stage [2:5];
  logic [31:0] round_trip_full_stage [3:5];
  logic [23:0] round_trip_stage [3:5];

  always_ff @(posedge clk) begin
    local_receive_stage[2] <= local_receive_c1;
    hops_stage[2] <= hops_c1;
    round_trip_full_stage[3] <= round_trip_full_c2;
    round_trip_stage[3] <= round_trip_c2;
    for (int cycle = 3; cycle <= 9; cycle++) begin
      local_receive_stage[cycle] <= local_receive_stage[cycle - 1];
    end
    for (int cycle = 3; cycle <= 5; cycle++) begin
      hops_stage[cycle] <= hops_stage[cycle - 1];
    end
    for (int cycle = 4; cycle <= 5; cycle++) begin
      round_trip_full_stage[cycle] <= round_trip_full_stage[cycle - 1];
      round_trip_stage[cycle] <= round_trip_stage[cycle - 1];
    end
  end

  // loop entry
  logic [23:0] fabric_window_c5;
  logic [23:0] host_window_c5;
  logic [7:0]  hops_old_c5;
  logic [31:0] last_decrease_c5;
  logic [23:0] last_round_trip_c5;

  always_ff @(posedge clk) begin
    fabric_window_c5 <= state_a_c4[23:0];
    host_window_c5 <= state_a_c4[47:24];
    hops_old_c5 <= state_a_c4[55:48];
    last_decrease_c5 <= {state_a_c4[63:56], state_b_c4[23:0]};
    last_round_trip_c5 <= state_b_c4[47:24];
  end

  // reciprocal of the windows
  logic [11:0] fabric_recip;
  logic [4:0]  fabric_shift;
  logic [11:0] host_recip;
  logic [4:0]  host_shift;

  cc_recip u_fabric_recip (
    .value (fabric_window_c5),
    .recip (fabric_recip),
    .shift (fabric_shift)
  );

  cc_recip u_host_recip (
    .value (host_window_c5),
    .recip (host_recip),
    .shift (host_shift)
  );

  logic [23:0] fabric_window_c6;
  logic [23:0] host_window_c6;
  logic [11:0] fabric_recip_c6;
  logic [4:0]  fabric_shift_c6;
  logic [11:0] host_recip_c6;
  logic [4:0]  host_shift_c6;

  always_ff @(posedge clk) begin
    fabric_window_c6 <= fabric_window_c5;
    host_window_c6 <= host_window_c5;
    fabric_recip_c6 <= fabric_recip;
    fabric_shift_c6 <= fabric_shift;
    host_recip_c6 <= host_recip;
    host_shift_c6 <= host_shift;
  end

  // once per round trip
  logic [31:0] elapsed_c6;
  logic [31:0] limit_c6;
  logic [23:0] round_trip_new_stage [6:13];
  logic [7:0]  hops_new_stage [6:13];
  logic [31:0] last_decrease_stage [6:9];

  always_ff @(posedge clk) begin
    elapsed_c6 <= local_receive_stage[5] - last_decrease_c5;
    limit_c6 <= nack_stage[5] ? 32'(last_round_trip_c5) : round_trip_full_stage[5];
    if (ack_stage[5] && !nack_stage[5]) begin
      round_trip_new_stage[6] <= round_trip_stage[5];
    end else if (init_stage[5]) begin
      round_trip_new_stage[6] <= 24'd0;
    end else begin
      round_trip_new_stage[6] <= last_round_trip_c5;
    end
    hops_new_stage[6] <= (ack_stage[5] || init_stage[5]) ? hops_stage[5] : hops_old_c5;
    last_decrease_stage[6] <= last_decrease_c5;
    for (int cycle = 7; cycle <= 13; cycle++) begin
      round_trip_new_stage[cycle] <= round_trip_new_stage[cycle - 1];
      hops_new_stage[cycle] <= hops_new_stage[cycle - 1];
    end
    for (int cycle = 7; cycle <= 9; cycle++) begin
      last_decrease_stage[cycle] <= last_decrease_stage[cycle - 1];
    end
  end

  logic [12:7] allowed_stage;

  always_ff @(posedge clk) begin
    allowed_stage[7] <= elapsed_c6 >= limit_c6;
    allowed_stage[12:8] <= allowed_stage[11:7];
  end

  // target and decrease terms
  logic [31:0] increase_c6;
  logic        fabric_above_c9;
  logic [35:0] fabric_product_c9;
  logic [4:0]  fabric_shift_c9;
  logic        host_above_c9;
  logic [35:0] host_product_c9;
  logic [4:0]  host_shift_c9;

  cc_target u_target (
    .clk               (clk),
    .hops_c1           (hops_c1),
    .acked_c1          (acked_c1),
    .fabric_c2         (fabric_c2),
    .host_c2           (host_c2),
    .window_recip_c6   (fabric_recip_c6),
    .window_shift_c6   (fabric_shift_c6),
    .fabric_base       (fabric_base),
    .hop_step          (hop_step),
    .target_range      (target_range),
    .target_alpha      (target_alpha),
    .host_target       (host_target),
    .increase_step     (increase_step),
    .decrease_gain     (decrease_gain),
    .increase_c6       (increase_c6),
    .fabric_above_c9   (fabric_above_c9),
    .fabric_product_c9 (fabric_product_c9),
    .fabric_shift_c9   (fabric_shift_c9),
    .host_above_c9     (host_above_c9),
    .host_product_c9   (host_product_c9),
    .host_shift_c9     (host_shift_c9)
  );

  // window updates
  logic [23:0] fabric_window_c13;
  logic [23:0] host_window_c13;

  cc_update u_fabric_update (
    .clk              (clk),
    .window_c6        (fabric_window_c6),
    .recip_c6         (fabric_recip_c6),
    .shift_c6         (fabric_shift_c6),
    .increase_c6      (increase_c6),
    .above_c9         (fabric_above_c9),
    .product_c9       (fabric_product_c9),
    .product_shift_c9 (fabric_shift_c9),
    .nack_c9          (nack_stage[9]),
    .allowed_c12      (allowed_stage[12]),
    .ack_c12          (ack_stage[12]),
    .init_c12         (init_stage[12]),
    .decrease_cap     (decrease_cap),
    .window_min       (window_min),
    .window_max       (window_max),
    .init_window      (init_window),
    .window_c13       (fabric_window_c13)
  );

  cc_update u_host_update (
    .clk              (clk),
    .window_c6        (host_window_c6),
    .recip_c6         (host_recip_c6),
    .shift_c6         (host_shift_c6),
    .increase_c6      (increase_c6),
    .above_c9         (host_above_c9),
    .product_c9       (host_product_c9),
    .product_shift_c9 (host_shift_c9),
    .nack_c9          (nack_stage[9]),
    .allowed_c12      (allowed_stage[12]),
    .ack_c12          (ack_stage[12]),
    .init_c12         (init_stage[12]),
    .decrease_cap     (decrease_cap),
    .window_min       (window_min),
    .window_max       (window_max),
    .init_window      (init_window),
    .window_c13       (host_window_c13)
  );

  // decrease applied, last-decrease time
  logic         decrease;
  logic [17:10] decrease_stage;
  logic [31:0]  last_decrease_new_stage [10:13];

  assign decrease = ack_stage[9] && allowed_stage[9] && (nack_stage[9] || fabric_above_c9 || host_above_c9);

  always_ff @(posedge clk) begin
    decrease_stage[10] <= decrease;
    decrease_stage[17:11] <= decrease_stage[16:10];
    if (decrease) begin
      last_decrease_new_stage[10] <= local_receive_stage[9];
    end else if (init_stage[9]) begin
      last_decrease_new_stage[10] <= 32'd0;
    end else begin
      last_decrease_new_stage[10] <= last_decrease_stage[9];
    end
    for (int cycle = 11; cycle <= 13; cycle++) begin
      last_decrease_new_stage[cycle] <= last_decrease_new_stage[cycle - 1];
    end
  end

  // new state words and the forwarding buffer
  logic [63:0] word_a_stage [14:17];
  logic [47:0] word_b_stage [14:17];

  always_ff @(posedge clk) begin
    word_a_stage[14] <= {last_decrease_new_stage[13][31:24], hops_new_stage[13], host_window_c13, fabric_window_c13};
    word_b_stage[14] <= {round_trip_new_stage[13], last_decrease_new_stage[13][23:0]};
    for (int cycle = 15; cycle <= 17; cycle++) begin
      word_a_stage[cycle] <= word_a_stage[cycle - 1];
      word_b_stage[cycle] <= word_b_stage[cycle - 1];
    end
  end

  // The pacing field of a forwarded word is never used, because every
  // operation recomputes it, so it carries no register here.
  for (genvar index = 0; index < 4; index++) begin : g_forward
    assign forward_a[index] = word_a_stage[14 + index];
    assign forward_b[index] = {16'd0, word_b_stage[14 + index]};
  end

  // pacing
  logic        host_smaller_c17;
  logic        paced_c17;
  logic [15:0] delay_c17;

  cc_pacing u_pacing (
    .clk               (clk),
    .fabric_window_c13 (fabric_window_c13),
    .host_window_c13   (host_window_c13),
    .round_trip_c13    (round_trip_new_stage[13]),
    .host_smaller_c17  (host_smaller_c17),
    .paced_c17         (paced_c17),
    .delay_c17         (delay_c17)
  );

  // rate update
  logic [23:0] sent_c17;

  assign sent_c17 = host_smaller_c17 ? word_a_stage[17][47:24] : word_a_stage[17][23:0];
  assign rate_c17 = {8'd0, nack_stage[17], host_smaller_c17, decrease_stage[17], init_stage[17], paced_c17, delay_c17, sent_c17};

  // write-back words
  logic [63:0] word_a_c18;
  logic [47:0] word_b_c18;
  logic [15:0] delay_c18;

  always_ff @(posedge clk) begin
    word_a_c18 <= word_a_stage[17];
    word_b_c18 <= word_b_stage[17];
    delay_c18 <= delay_c17;
  end

  assign state_a_c18 = word_a_c18;
  assign state_b_c18 = {delay_c18, word_b_c18};

endmodule
