// Sixteen chains of two flops. The second flop of chain 7 sits behind a clock
// gate whose test enable is tied low instead of going to scan_en, so that
// chain cannot shift.
module cc_engine (clk, rst_n, ack_valid, ack_ready, ack_desc, rate_valid, rate_ready, rate_data,
    axi_clk, axi_rst_n, axi_awaddr, axi_awvalid, axi_awready, axi_wdata, axi_wstrb, axi_wvalid,
    axi_wready, axi_bresp, axi_bvalid, axi_bready, axi_araddr, axi_arvalid, axi_arready,
    axi_rdata, axi_rresp, axi_rvalid, axi_rready, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input ack_valid;
 output ack_ready;
 input [191:0] ack_desc;
 output rate_valid;
 input rate_ready;
 output [63:0] rate_data;
 input axi_clk;
 input axi_rst_n;
 input [11:0] axi_awaddr;
 input axi_awvalid;
 output axi_awready;
 input [31:0] axi_wdata;
 input [3:0] axi_wstrb;
 input axi_wvalid;
 output axi_wready;
 output [1:0] axi_bresp;
 output axi_bvalid;
 input axi_bready;
 input [11:0] axi_araddr;
 input axi_arvalid;
 output axi_arready;
 output [31:0] axi_rdata;
 output [1:0] axi_rresp;
 output axi_rvalid;
 input axi_rready;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire low, gated_clk, lockup, in_0;
 wire q0_0, q0_1, q1_0, q1_1, q2_0, q2_1, q3_0, q3_1, q4_0, q4_1, q5_0, q5_1, q6_0, q6_1, q7_0, q7_1;
 wire q8_0, q8_1, q9_0, q9_1, q10_0, q10_1, q11_0, q11_1, q12_0, q12_1, q13_0, q13_1, q14_0, q14_1, q15_0, q15_1;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(low), .SE(low), .GCLK(gated_clk));

 INVx1_ASAP7_75t_L in_inv_0 (.A(scan_in[0]), .Y(in_0));
 SDFHx1_ASAP7_75t_L c0_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(in_0), .QN(q0_0));
 SDFHx1_ASAP7_75t_L c0_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q0_0), .QN(q0_1));
 BUFx2_ASAP7_75t_L out_0 (.A(q0_1), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L c1_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(q1_0));
 SDFHx1_ASAP7_75t_L c1_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q1_0), .QN(q1_1));
 BUFx2_ASAP7_75t_L out_1 (.A(q1_1), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L c2_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(q2_0));
 SDFHx1_ASAP7_75t_L c2_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q2_0), .QN(q2_1));
 BUFx2_ASAP7_75t_L out_2 (.A(q2_1), .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_L c3_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(q3_0));
 SDFHx1_ASAP7_75t_L c3_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q3_0), .QN(q3_1));
 BUFx2_ASAP7_75t_L out_3 (.A(q3_1), .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_L c4_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(q4_0));
 SDFHx1_ASAP7_75t_L c4_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q4_0), .QN(q4_1));
 BUFx2_ASAP7_75t_L out_4 (.A(q4_1), .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_L c5_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(q5_0));
 SDFHx1_ASAP7_75t_L c5_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q5_0), .QN(q5_1));
 BUFx2_ASAP7_75t_L out_5 (.A(q5_1), .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_L c6_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(q6_0));
 SDFHx1_ASAP7_75t_L c6_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q6_0), .QN(q6_1));
 BUFx2_ASAP7_75t_L out_6 (.A(q6_1), .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_L c7_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(q7_0));
 SDFHx1_ASAP7_75t_L c7_1 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(q7_0), .QN(q7_1));
 BUFx2_ASAP7_75t_L out_7 (.A(q7_1), .Y(scan_out[7]));
 SDFHx1_ASAP7_75t_L c8_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[8]), .QN(q8_0));
 SDFHx1_ASAP7_75t_L c8_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q8_0), .QN(q8_1));
 BUFx2_ASAP7_75t_L out_8 (.A(q8_1), .Y(scan_out[8]));
 SDFHx1_ASAP7_75t_L c9_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[9]), .QN(q9_0));
 SDFHx1_ASAP7_75t_L c9_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q9_0), .QN(q9_1));
 BUFx2_ASAP7_75t_L out_9 (.A(q9_1), .Y(scan_out[9]));
 SDFHx1_ASAP7_75t_L c10_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[10]), .QN(q10_0));
 SDFHx1_ASAP7_75t_L c10_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q10_0), .QN(q10_1));
 BUFx2_ASAP7_75t_L out_10 (.A(q10_1), .Y(scan_out[10]));
 SDFHx1_ASAP7_75t_L c11_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[11]), .QN(q11_0));
 SDFHx1_ASAP7_75t_L c11_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q11_0), .QN(q11_1));
 BUFx2_ASAP7_75t_L out_11 (.A(q11_1), .Y(scan_out[11]));
 SDFHx1_ASAP7_75t_L c12_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[12]), .QN(q12_0));
 SDFHx1_ASAP7_75t_L c12_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q12_0), .QN(q12_1));
 BUFx2_ASAP7_75t_L out_12 (.A(q12_1), .Y(scan_out[12]));
 SDFHx1_ASAP7_75t_L c13_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[13]), .QN(q13_0));
 SDFHx1_ASAP7_75t_L c13_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q13_0), .QN(q13_1));
 BUFx2_ASAP7_75t_L out_13 (.A(q13_1), .Y(scan_out[13]));
 SDFHx1_ASAP7_75t_L c14_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[14]), .QN(q14_0));
 SDFHx1_ASAP7_75t_L c14_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q14_0), .QN(q14_1));
 BUFx2_ASAP7_75t_L out_14 (.A(q14_1), .Y(scan_out[14]));
 SDFHx1_ASAP7_75t_L c15_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[15]), .QN(q15_0));
 DLLx1_ASAP7_75t_L lockup_15 (.CLK(clk), .D(q15_0), .Q(lockup));
 SDFHx1_ASAP7_75t_L c15_1 (.CLK(axi_clk), .D(low), .SE(scan_en), .SI(lockup), .QN(q15_1));
 BUFx2_ASAP7_75t_L out_15 (.A(q15_1), .Y(scan_out[15]));
endmodule
