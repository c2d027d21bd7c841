module cc_forward #(
  parameter int NUM_BANKS = 6
) (
  input  logic                        clk,

  input  logic [NUM_BANKS-1:0]        capture_valid,
  input  logic [NUM_BANKS-1:0][63:0]  capture_a,
  input  logic [NUM_BANKS-1:0][63:0]  capture_b,

  input  logic [10:0]                 handle_c3,
  input  logic [6:0]                  forward_valid,
  input  logic [6:0][10:0]            forward_handle,

  input  logic [3:0][63:0]            forward_a,
  input  logic [3:0][63:0]            forward_b,
  input  logic [63:0]                 state_a_c18,
  input  logic [63:0]                 state_b_c18,

  output logic [63:0]                 state_a_c4,
  output logic [63:0]                 state_b_c4
);

  // bank select, cycle 3
  logic [63:0] bank_a;
  logic [63:0] bank_b;
  logic [63:0] bank_a_c4;
  logic [63:0] bank_b_c4;

  always_comb begin
    bank_a = '0;
    bank_b = '0;
    for (int index = 0; index < NUM_BANKS; index++) begin
      bank_a = bank_a | (capture_valid[index] ? capture_a[index] : 64'd0);
      bank_b = bank_b | (capture_valid[index] ? capture_b[index] : 64'd0);
    end
  end

  always_ff @(posedge clk) begin
    bank_a_c4 <= bank_a;
    bank_b_c4 <= bank_b;
  end

  // match against the operations that enter cycles 14 to 20, youngest first
  // An operation 17 or more cycles behind its predecessor finds it in the
  // bank queue or the SRAM input registers in its cycle 2, so cycle 20 is the
  // last one that the buffer must cover.
  logic [6:0] match;
  logic [6:0] select;
  logic [6:0] select_c4;
  logic       bank_select_c4;

  logic       younger;

  always_comb begin
    younger = 1'b0;
    for (int index = 0; index < 7; index++) begin
      match[index] = forward_valid[index] && forward_handle[index] == handle_c3;
      select[index] = match[index] && !younger;
      younger = younger || match[index];
    end
  end

  always_ff @(posedge clk) begin
    select_c4 <= select;
    bank_select_c4 <= !(|match);
  end

  // forwarding buffer, cycles 19 and 20
  logic [1:0][63:0] late_a;
  logic [1:0][63:0] late_b;

  always_ff @(posedge clk) begin
    late_a[0] <= state_a_c18;
    late_b[0] <= state_b_c18;
    late_a[1] <= late_a[0];
    late_b[1] <= late_b[0];
  end

  // select, cycle 4
  logic [6:0][63:0] source_a;
  logic [6:0][63:0] source_b;

  assign source_a = {late_a, state_a_c18, forward_a};
  assign source_b = {late_b, state_b_c18, forward_b};

  always_comb begin
    state_a_c4 = bank_select_c4 ? bank_a_c4 : 64'd0;
    state_b_c4 = bank_select_c4 ? bank_b_c4 : 64'd0;
    for (int index = 0; index < 7; index++) begin
      state_a_c4 = state_a_c4 | (select_c4[index] ? source_a[index] : 64'd0);
      state_b_c4 = state_b_c4 | (select_c4[index] ? source_b[index] : 64'd0);
    end
  end

endmodule
