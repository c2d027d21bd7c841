diff --git a/rtl/cc_datapath.sv b/rtl/cc_datapath.sv
index 7992221..6ad99f8 100644
--- a/rtl/cc_datapath.sv
+++ b/rtl/cc_datapath.sv
@@ -8,14 +8,15 @@ module cc_datapath (
   input  logic [31:0]       local_receive_c1,
   input  logic [7:0]        hops_c1,
   input  logic [15:0]       acked_c1,
-  input  logic [23:0]       fabric_base,
-  input  logic [15:0]       hop_step,
+  input  logic [2:0]        class_c1,
+  input  logic [23:0]       base_target_c1,
+  input  logic [15:0]       hop_step_c1,
+  input  logic [7:0][15:0]  increase_step,
+  input  logic [7:0][11:0]  decrease_gain,
+  input  logic [7:0][11:0]  decrease_cap,
   input  logic [23:0]       target_range,
   input  logic [23:0]       target_alpha,
   input  logic [23:0]       host_target,
-  input  logic [15:0]       increase_step,
-  input  logic [11:0]       decrease_gain,
-  input  logic [11:0]       decrease_cap,
   input  logic [23:0]       window_min,
   input  logic [23:0]       window_max,
   input  logic [23:0]       init_window,
@@ -48,6 +49,22 @@ module cc_datapath (
     nack_stage[17:3] <= nack_stage[16:2];
   end
 
+  // profile selects, each made from the class of the cycle before the use
+  logic [2:0]  class_stage [2:8];
+  logic [11:0] decrease_gain_c3;
+  logic [15:0] increase_step_c4;
+  logic [11:0] decrease_cap_c9;
+
+  always_ff @(posedge clk) begin
+    class_stage[2] <= class_c1;
+    for (int cycle = 3; cycle <= 8; cycle++) begin
+      class_stage[cycle] <= class_stage[cycle - 1];
+    end
+    decrease_gain_c3 <= decrease_gain[class_stage[2]];
+    increase_step_c4 <= increase_step[class_stage[3]];
+    decrease_cap_c9 <= decrease_cap[class_stage[8]];
+  end
+
   // delay split
   logic [31:0] round_trip_full_c2;
   logic [23:0] round_trip_c2;
@@ -190,13 +207,13 @@ module cc_datapath (
     .host_c2           (host_c2),
     .window_recip_c6   (fabric_recip_c6),
     .window_shift_c6   (fabric_shift_c6),
-    .fabric_base       (fabric_base),
-    .hop_step          (hop_step),
+    .base_target_c1    (base_target_c1),
+    .hop_step_c1       (hop_step_c1),
     .target_range      (target_range),
     .target_alpha      (target_alpha),
     .host_target       (host_target),
-    .increase_step     (increase_step),
-    .decrease_gain     (decrease_gain),
+    .increase_step_c4  (increase_step_c4),
+    .decrease_gain_c3  (decrease_gain_c3),
     .increase_c6       (increase_c6),
     .fabric_above_c9   (fabric_above_c9),
     .fabric_product_c9 (fabric_product_c9),
@@ -223,7 +240,7 @@ module cc_datapath (
     .allowed_c12      (allowed_stage[12]),
     .ack_c12          (ack_stage[12]),
     .init_c12         (init_stage[12]),
-    .decrease_cap     (decrease_cap),
+    .decrease_cap_c9  (decrease_cap_c9),
     .window_min       (window_min),
     .window_max       (window_max),
     .init_window      (init_window),
@@ -243,7 +260,7 @@ module cc_datapath (
     .allowed_c12      (allowed_stage[12]),
     .ack_c12          (ack_stage[12]),
     .init_c12         (init_stage[12]),
-    .decrease_cap     (decrease_cap),
+    .decrease_cap_c9  (decrease_cap_c9),
     .window_min       (window_min),
     .window_max       (window_max),
     .init_window      (init_window),
diff --git a/rtl/cc_engine.sv b/rtl/cc_engine.sv
index c500f19..11470d7 100644
--- a/rtl/cc_engine.sv
+++ b/rtl/cc_engine.sv
@@ -99,19 +99,20 @@ module cc_engine #(
   logic        command_taken;
   logic        command_done;
   logic        parameter_hold;
+  logic        parameter_apply;
   logic        pipeline_busy;
   logic        sweep_busy;
   logic        ack_accepted;
   logic        range_dropped;
   logic        decrease_sent;
-  logic [23:0] fabric_base;
-  logic [15:0] hop_step;
+  logic [7:0][23:0] base_target;
+  logic [7:0][15:0] hop_step;
+  logic [7:0][15:0] increase_step;
+  logic [7:0][11:0] decrease_gain;
+  logic [7:0][11:0] decrease_cap;
   logic [23:0] target_range;
   logic [23:0] target_alpha;
   logic [23:0] host_target;
-  logic [15:0] increase_step;
-  logic [11:0] decrease_gain;
-  logic [11:0] decrease_cap;
   logic [23:0] window_min;
   logic [23:0] window_max;
   logic [23:0] init_window;
@@ -145,19 +146,20 @@ module cc_engine #(
     .done_state_a        (state_a_c18),
     .done_state_b        (state_b_c18),
     .parameter_hold      (parameter_hold),
+    .parameter_apply     (parameter_apply),
     .pipeline_busy       (pipeline_busy),
     .sweep_busy          (sweep_busy),
     .ack_accepted        (ack_accepted),
     .range_dropped       (range_dropped),
     .decrease_sent       (decrease_sent),
-    .fabric_base         (fabric_base),
+    .base_target         (base_target),
     .hop_step            (hop_step),
-    .target_range        (target_range),
-    .target_alpha        (target_alpha),
-    .host_target         (host_target),
     .increase_step       (increase_step),
     .decrease_gain       (decrease_gain),
     .decrease_cap        (decrease_cap),
+    .target_range        (target_range),
+    .target_alpha        (target_alpha),
+    .host_target         (host_target),
     .window_min          (window_min),
     .window_max          (window_max),
     .init_window         (init_window)
@@ -184,6 +186,9 @@ module cc_engine #(
   logic [31:0]          local_receive_c1;
   logic [7:0]           hops_c1;
   logic [15:0]          acked_c1;
+  logic [2:0]           class_c1;
+  logic [23:0]          base_target_c1;
+  logic [15:0]          hop_step_c1;
   logic [10:0]          handle_c3;
   logic [6:0]           forward_valid;
   logic [6:0][10:0]     forward_handle;
@@ -210,11 +215,14 @@ module cc_engine #(
     .command_taken     (command_taken),
     .command_done      (command_done),
     .parameter_hold    (parameter_hold),
+    .parameter_apply   (parameter_apply),
     .pipeline_busy     (pipeline_busy),
     .ack_accepted      (ack_accepted),
     .range_dropped     (range_dropped),
     .sweep_busy        (sweep_busy),
     .credit_return     (credit_return),
+    .base_target       (base_target),
+    .hop_step          (hop_step),
     .read_request      (read_request),
     .read_row          (read_row),
     .op_kind_c1        (op_kind_c1),
@@ -225,6 +233,9 @@ module cc_engine #(
     .local_receive_c1  (local_receive_c1),
     .hops_c1           (hops_c1),
     .acked_c1          (acked_c1),
+    .class_c1          (class_c1),
+    .base_target_c1    (base_target_c1),
+    .hop_step_c1       (hop_step_c1),
     .handle_c3         (handle_c3),
     .forward_valid     (forward_valid),
     .forward_handle    (forward_handle),
@@ -295,14 +306,15 @@ module cc_engine #(
     .local_receive_c1  (local_receive_c1),
     .hops_c1           (hops_c1),
     .acked_c1          (acked_c1),
-    .fabric_base       (fabric_base),
-    .hop_step          (hop_step),
-    .target_range      (target_range),
-    .target_alpha      (target_alpha),
-    .host_target       (host_target),
+    .class_c1          (class_c1),
+    .base_target_c1    (base_target_c1),
+    .hop_step_c1       (hop_step_c1),
     .increase_step     (increase_step),
     .decrease_gain     (decrease_gain),
     .decrease_cap      (decrease_cap),
+    .target_range      (target_range),
+    .target_alpha      (target_alpha),
+    .host_target       (host_target),
     .window_min        (window_min),
     .window_max        (window_max),
     .init_window       (init_window),
diff --git a/rtl/cc_intake.sv b/rtl/cc_intake.sv
index a8aa887..a4e1a60 100644
--- a/rtl/cc_intake.sv
+++ b/rtl/cc_intake.sv
@@ -20,6 +20,7 @@ module cc_intake #(
   output logic                  command_taken,
   output logic                  command_done,
   input  logic                  parameter_hold,
+  input  logic                  parameter_apply,
   output logic                  pipeline_busy,
   output logic                  ack_accepted,
   output logic                  range_dropped,
@@ -27,6 +28,9 @@ module cc_intake #(
   input  logic                  sweep_busy,
   input  logic                  credit_return,
 
+  input  logic [7:0][23:0]      base_target,
+  input  logic [7:0][15:0]      hop_step,
+
   output logic [NUM_BANKS-1:0]  read_request,
   output logic [7:0]            read_row,
 
@@ -38,6 +42,9 @@ module cc_intake #(
   output logic [31:0]           local_receive_c1,
   output logic [7:0]            hops_c1,
   output logic [15:0]           acked_c1,
+  output logic [2:0]            class_c1,
+  output logic [23:0]           base_target_c1,
+  output logic [15:0]           hop_step_c1,
 
   output logic [10:0]           handle_c3,
   output logic [6:0]            forward_valid,
@@ -57,6 +64,7 @@ module cc_intake #(
 
   typedef struct packed {
     logic        nack;
+    logic [2:0]  traffic_class;
     logic [15:0] acked;
     logic [7:0]  hops;
     logic [31:0] local_receive;
@@ -79,7 +87,7 @@ module cc_intake #(
   logic        skid_fill;
   logic        skid_valid_next;
 
-  assign incoming = {ack_desc[166], ack_desc[162:0]};
+  assign incoming = ack_desc[166:0];
   assign accept = ack_valid && ack_ready;
   assign desc_open = !desc_valid || desc_leave;
   assign desc_fill = desc_open && (skid_valid || accept);
@@ -347,6 +355,19 @@ module cc_intake #(
     acked_c1 <= desc.acked;
   end
 
+  // profile select of cycle 0
+  // a flow command uses no profile parameter and runs as class 0. An operation held here selects again at
+  // every edge, and only the select of its issue edge is used.
+  logic [2:0] traffic_class;
+
+  assign traffic_class = command_pending ? 3'd0 : desc.traffic_class;
+
+  always_ff @(posedge clk) begin
+    class_c1 <= traffic_class;
+    base_target_c1 <= base_target[traffic_class];
+    hop_step_c1 <= hop_step[traffic_class];
+  end
+
   // parameter hold
   // busy while an operation is in cycles 1 to 13, or one could still issue because the hold is low
   logic waiting;
@@ -404,4 +425,11 @@ module cc_intake #(
   same_flow_spacing: assert property (@(posedge clk) disable iff (!rst_q_n || scan_en)
                                       !$past(scan_en) && stage_valid[4] |-> !(|loop_same_flow));
 
+  // A parameter takes its new value at an edge that issues nothing, with cycles 1 to 9 empty. The selects of
+  // cycles 0 to 8 then all read the values of one side of the write.
+  parameter_edge_issue: assert property (@(posedge clk) disable iff (!rst_q_n || scan_en)
+                                         !$past(scan_en) && parameter_apply |-> !issue);
+  parameter_edge_flight: assert property (@(posedge clk) disable iff (!rst_q_n || scan_en)
+                                          !$past(scan_en) && parameter_apply |-> !(|stage_valid[9:1]));
+
 endmodule
diff --git a/rtl/cc_regs.sv b/rtl/cc_regs.sv
index e935245..f8886ca 100644
--- a/rtl/cc_regs.sv
+++ b/rtl/cc_regs.sv
@@ -29,6 +29,7 @@ module cc_regs #(
   input  logic [63:0] done_state_a,
   input  logic [63:0] done_state_b,
   output logic        parameter_hold,
+  output logic        parameter_apply,
   input  logic        pipeline_busy,
   input  logic        sweep_busy,
 
@@ -36,22 +37,23 @@ module cc_regs #(
   input  logic        range_dropped,
   input  logic        decrease_sent,
 
-  output logic [23:0] fabric_base,
-  output logic [15:0] hop_step,
+  output logic [7:0][23:0] base_target,
+  output logic [7:0][15:0] hop_step,
+  output logic [7:0][15:0] increase_step,
+  output logic [7:0][11:0] decrease_gain,
+  output logic [7:0][11:0] decrease_cap,
   output logic [23:0] target_range,
   output logic [23:0] target_alpha,
   output logic [23:0] host_target,
-  output logic [15:0] increase_step,
-  output logic [11:0] decrease_gain,
-  output logic [11:0] decrease_cap,
   output logic [23:0] window_min,
   output logic [23:0] window_max,
   output logic [23:0] init_window
 );
 
   localparam int FLOWS = 256 * NUM_BANKS;
-  localparam logic [31:0] ID_VALUE = 32'h4343_0100;
-  localparam logic [31:0] CONFIG_VALUE = {16'd0, 12'(FLOWS), 4'(NUM_BANKS)};
+  localparam int PROFILES = 8;
+  localparam logic [31:0] ID_VALUE = 32'h4343_0200;
+  localparam logic [31:0] CONFIG_VALUE = {12'd0, 4'(PROFILES), 12'(FLOWS), 4'(NUM_BANKS)};
 
   // word offsets
   localparam logic [9:0] ID = 10'h000;
@@ -74,6 +76,11 @@ module cc_regs #(
     24'd8000, 24'd500, 24'd10000, 24'd5000, 24'd5000, 24'd4096, 24'd3277, 24'd2048, 24'd1, 24'hFF_FFFF, 24'd40960
   };
 
+  // place of each parameter within a profile, -1 for the global ones
+  // profile p holds parameter k at word 0x040 + 8 p + k
+  localparam int PROFILE_PARAMETERS = 5;
+  localparam int PROFILE_SLOT [PARAMETERS] = '{0, 1, -1, -1, -1, 2, 3, 4, -1, -1, -1};
+
   typedef enum logic [2:0] {
     IDLE,
     PARAMETER_WAIT,
@@ -121,10 +128,17 @@ module cc_regs #(
   logic [63:0] flow_state_a;
   logic [63:0] flow_state_b;
   logic [23:0] parameter_value [PARAMETERS];
+  logic        profile_select;
+  logic [2:0]  profile_number;
+  logic [2:0]  profile_slot;
+  logic [23:0] profile_value [PROFILES][PROFILE_PARAMETERS];
 
   assign word = axi_request_address;
   assign parameter_select = word >= FABRIC_BASE && word <= INIT_WINDOW;
   assign parameter_index = 4'(word - FABRIC_BASE);
+  assign profile_select = word[9:6] == 4'h1 && word[2:0] < 3'(PROFILE_PARAMETERS);
+  assign profile_number = word[5:3];
+  assign profile_slot = word[2:0];
   assign handle_in_range = axi_request_data[10:0] < 11'(FLOWS);
 
   always_comb begin
@@ -136,6 +150,14 @@ module cc_regs #(
           read_value = {8'd0, parameter_value[index]};
         end
       end
+    end else if (profile_select) begin
+      // an and-or of the 40 words rather than a chain of selects, for the path from the axi_clk domain
+      for (int profile = 0; profile < PROFILES; profile++) begin
+        for (int slot = 0; slot < PROFILE_PARAMETERS; slot++) begin
+          read_value |= (profile_number == 3'(profile) && profile_slot == 3'(slot))
+                        ? {8'd0, profile_value[profile][slot]} : 32'd0;
+        end
+      end
     end else begin
       case (word)
         ID: read_value = ID_VALUE;
@@ -163,7 +185,7 @@ module cc_regs #(
   logic command_write;
 
   assign take = launch && state == IDLE && axi_request && up;
-  assign parameter_write = axi_request_write && parameter_select;
+  assign parameter_write = axi_request_write && (parameter_select || profile_select);
   assign command_write = axi_request_write && word == FLOW_CMD && handle_in_range;
   assign answer_now = !parameter_write && !command_write;
   assign answer_error = axi_request_write || !listed;
@@ -246,9 +268,13 @@ module cc_regs #(
   end
 
   // parameter write
-  logic parameter_apply;
+  // a base offset of a profile parameter writes that parameter of every profile
+  logic base_apply;
+  logic profile_apply;
 
   assign parameter_apply = state == PARAMETER_APPLY;
+  assign base_apply = parameter_apply && parameter_select;
+  assign profile_apply = parameter_apply && profile_select;
 
   always_ff @(posedge clk) begin
     if (!rst_q_n) begin
@@ -261,9 +287,11 @@ module cc_regs #(
   end
 
   // one clock gate per byte of every parameter register
+  // the registers of a profile parameter here are those of profile 0
   for (genvar index = 0; index < PARAMETERS; index++) begin : gen_parameter
     localparam int WIDTH = PARAMETER_WIDTH[index];
     localparam int BYTES = (WIDTH + 7) / 8;
+    localparam int SLOT = PROFILE_SLOT[index];
 
     logic [WIDTH-1:0] value;
 
@@ -271,12 +299,14 @@ module cc_regs #(
       localparam int LOW = 8 * lane;
       localparam int HIGH = (8 * lane + 7 < WIDTH) ? 8 * lane + 7 : WIDTH - 1;
 
+      logic             written;
       logic             enable;
       logic             gated_clk;
       logic [HIGH:LOW]  lane_value;
 
-      assign enable = !rst_q_n
-                      || (parameter_apply && parameter_index == 4'(index) && axi_request_strobe[lane]);
+      assign written = (base_apply && parameter_index == 4'(index))
+                       || (profile_apply && SLOT >= 0 && profile_number == 3'd0 && profile_slot == 3'(SLOT));
+      assign enable = !rst_q_n || (written && axi_request_strobe[lane]);
 
       cc_clock_gate u_gate (
         .clk         (clk),
@@ -299,14 +329,65 @@ module cc_regs #(
     assign parameter_value[index] = 24'(value);
   end
 
-  assign fabric_base = parameter_value[0];
-  assign hop_step = parameter_value[1][15:0];
+  // profiles 1 to 7, one clock gate per byte as above
+  for (genvar index = 0; index < PARAMETERS; index++) begin : gen_profiled
+    localparam int WIDTH = PARAMETER_WIDTH[index];
+    localparam int BYTES = (WIDTH + 7) / 8;
+    localparam int SLOT = PROFILE_SLOT[index];
+
+    if (SLOT >= 0) begin : gen_slot
+      assign profile_value[0][SLOT] = parameter_value[index];
+
+      for (genvar profile = 1; profile < PROFILES; profile++) begin : gen_profile
+        logic [WIDTH-1:0] value;
+
+        for (genvar lane = 0; lane < BYTES; lane++) begin : gen_lane
+          localparam int LOW = 8 * lane;
+          localparam int HIGH = (8 * lane + 7 < WIDTH) ? 8 * lane + 7 : WIDTH - 1;
+
+          logic             written;
+          logic             enable;
+          logic             gated_clk;
+          logic [HIGH:LOW]  lane_value;
+
+          assign written = (base_apply && parameter_index == 4'(index))
+                           || (profile_apply && profile_number == 3'(profile) && profile_slot == 3'(SLOT));
+          assign enable = !rst_q_n || (written && axi_request_strobe[lane]);
+
+          cc_clock_gate u_gate (
+            .clk         (clk),
+            .enable      (enable),
+            .test_enable (scan_en),
+            .gated_clk   (gated_clk)
+          );
+
+          always_ff @(posedge gated_clk) begin
+            if (!rst_q_n) begin
+              lane_value <= PARAMETER_RESET[index][HIGH:LOW];
+            end else begin
+              lane_value <= axi_request_data[HIGH:LOW];
+            end
+          end
+
+          assign value[HIGH:LOW] = lane_value;
+        end
+
+        assign profile_value[profile][SLOT] = 24'(value);
+      end
+    end
+  end
+
+  for (genvar profile = 0; profile < PROFILES; profile++) begin : gen_profile_out
+    assign base_target[profile] = profile_value[profile][0];
+    assign hop_step[profile] = profile_value[profile][1][15:0];
+    assign increase_step[profile] = profile_value[profile][2][15:0];
+    assign decrease_gain[profile] = profile_value[profile][3][11:0];
+    assign decrease_cap[profile] = profile_value[profile][4][11:0];
+  end
+
   assign target_range = parameter_value[2];
   assign target_alpha = parameter_value[3];
   assign host_target = parameter_value[4];
-  assign increase_step = parameter_value[5][15:0];
-  assign decrease_gain = parameter_value[6][11:0];
-  assign decrease_cap = parameter_value[7][11:0];
   assign window_min = parameter_value[8];
   assign window_max = parameter_value[9];
   assign init_window = parameter_value[10];
@@ -393,4 +474,12 @@ module cc_regs #(
   assert property (@(posedge clk) disable iff (scan_en) !rst_q_n |=> sweep_busy);
   assert property (@(posedge clk) disable iff (crossing_clear || scan_en) !$past(scan_en) && parameter_apply |-> parameter_hold && !$past(pipeline_busy));
 
+  // a profile changes only at the edge that closes a parameter write
+  logic [639:0] profiles;
+
+  assign profiles = {base_target, hop_step, increase_step, decrease_gain, decrease_cap};
+
+  assert property (@(posedge clk) disable iff (crossing_clear || scan_en)
+                   !$past(scan_en) && $changed(profiles) |-> $past(parameter_apply) || $past(!rst_q_n));
+
 endmodule
diff --git a/rtl/cc_target.sv b/rtl/cc_target.sv
index ce6a3e7..bdf20ba 100644
--- a/rtl/cc_target.sv
+++ b/rtl/cc_target.sv
@@ -6,13 +6,13 @@ module cc_target (
   input  logic [23:0] host_c2,
   input  logic [11:0] window_recip_c6,
   input  logic [4:0]  window_shift_c6,
-  input  logic [23:0] fabric_base,
-  input  logic [15:0] hop_step,
+  input  logic [23:0] base_target_c1,
+  input  logic [15:0] hop_step_c1,
   input  logic [23:0] target_range,
   input  logic [23:0] target_alpha,
   input  logic [23:0] host_target,
-  input  logic [15:0] increase_step,
-  input  logic [11:0] decrease_gain,
+  input  logic [15:0] increase_step_c4,
+  input  logic [11:0] decrease_gain_c3,
   output logic [31:0] increase_c6,
   output logic        fabric_above_c9,
   output logic [35:0] fabric_product_c9,
@@ -29,11 +29,11 @@ module cc_target (
 
   always_comb begin
     for (int row = 0; row < 8; row++) begin
-      hop_rows[row] = hops_c1[row] ? 24'(hop_step) << row : 24'd0;
+      hop_rows[row] = hops_c1[row] ? 24'(hop_step_c1) << row : 24'd0;
     end
   end
 
-  assign target_sum = 25'(fabric_base) + hop_rows[0] + hop_rows[1] + hop_rows[2] + hop_rows[3]
+  assign target_sum = 25'(base_target_c1) + hop_rows[0] + hop_rows[1] + hop_rows[2] + hop_rows[3]
                     + hop_rows[4] + hop_rows[5] + hop_rows[6] + hop_rows[7];
 
   logic [15:0] acked_c2;
@@ -87,8 +87,8 @@ module cc_target (
 
   always_comb begin
     for (int row = 0; row < 12; row++) begin
-      fabric_gain_rows[row] = fabric_recip_c3[row] ? 24'(decrease_gain) << row : 24'd0;
-      host_gain_rows[row] = host_recip_c3[row] ? 24'(decrease_gain) << row : 24'd0;
+      fabric_gain_rows[row] = fabric_recip_c3[row] ? 24'(decrease_gain_c3) << row : 24'd0;
+      host_gain_rows[row] = host_recip_c3[row] ? 24'(decrease_gain_c3) << row : 24'd0;
     end
   end
 
@@ -134,7 +134,7 @@ module cc_target (
       alpha_rows[row] = fabric_gain_c4[row] ? 36'(target_alpha) << row : 36'd0;
     end
     for (int row = 0; row < 16; row++) begin
-      increase_rows[row] = acked_c4[row] ? 32'(increase_step) << row : 32'd0;
+      increase_rows[row] = acked_c4[row] ? 32'(increase_step_c4) << row : 32'd0;
     end
   end
 
diff --git a/rtl/cc_update.sv b/rtl/cc_update.sv
index f4e882f..2575e6e 100644
--- a/rtl/cc_update.sv
+++ b/rtl/cc_update.sv
@@ -11,7 +11,7 @@ module cc_update (
   input  logic        allowed_c12,
   input  logic        ack_c12,
   input  logic        init_c12,
-  input  logic [11:0] decrease_cap,
+  input  logic [11:0] decrease_cap_c9,
   input  logic [23:0] window_min,
   input  logic [23:0] window_max,
   input  logic [23:0] init_window,
@@ -78,8 +78,8 @@ module cc_update (
   assign factor_full = product_c9 >> product_shift_c9;
 
   always_comb begin
-    if (nack_c9 || factor_full > 36'(decrease_cap)) begin
-      factor = decrease_cap;
+    if (nack_c9 || factor_full > 36'(decrease_cap_c9)) begin
+      factor = decrease_cap_c9;
     end else begin
       factor = factor_full[11:0];
     end
