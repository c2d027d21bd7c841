module cc_delay (
  input  logic        clk,
  input  logic [31:0] sent_c1,
  input  logic [31:0] remote_receive_c1,
  input  logic [31:0] remote_send_c1,
  input  logic [31:0] local_receive_c1,
  output logic [31:0] round_trip_full_c2,
  output logic [23:0] round_trip_c2,
  output logic [23:0] host_c2,
  output logic [23:0] fabric_c2
);

  function automatic logic [23:0] saturate(input logic [31:0] value);
    return (value[31:24] != 8'd0) ? 24'hffffff : value[23:0];
  endfunction

  logic [31:0] round_trip;
  logic [31:0] host;
  logic [31:0] fabric;

  assign round_trip = local_receive_c1 - sent_c1;
  assign host = remote_send_c1 - remote_receive_c1;
  assign fabric = (host <= round_trip) ? round_trip - host : 32'd0;

  always_ff @(posedge clk) begin
    round_trip_full_c2 <= round_trip;
    round_trip_c2 <= saturate(round_trip);
    host_c2 <= saturate(host);
    fabric_c2 <= saturate(fabric);
  end

endmodule
