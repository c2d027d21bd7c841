module cc_sweep (
  input  logic       clk,
  input  logic       rst_q_n,
  output logic       sweep_busy,
  output logic [7:0] sweep_row
);

  // one row of every bank a cycle, starting at reset
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      sweep_busy <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_busy) begin
      sweep_busy <= sweep_row != 8'd255;
      sweep_row <= sweep_row + 8'd1;
    end
  end

endmodule
