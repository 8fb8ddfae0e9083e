diff -ru a/rtl/pdv_delay.sv b/rtl/pdv_delay.sv
--- a/rtl/pdv_delay.sv
+++ b/rtl/pdv_delay.sv
@@ -465,6 +465,7 @@
   // --------------------------------------------------------------------------
 
   logic [FLOWS-1:0] eligible;
+  logic [63:0]      since_target [FLOWS];
   logic [FLOWS-1:0] after_start;
   logic [2:0]       last_flow_q;
   logic [2:0]       start_flow;
@@ -475,11 +476,14 @@
 
   assign start_flow = transfer ? release_flow_q : last_flow_q;
 
+  // The target is reached when now - T, modulo 2^64, is not negative as a
+  // signed value, so that the compare holds across the wrap of now.
   always_comb begin
     for (int f = 0; f < FLOWS; f++) begin
-      eligible[f]    = head_ready_q[f] && (now >= head_target_q[f]) &&
-                       !(transfer && release_flow_q == 3'(f));
-      after_start[f] = 3'(f) > start_flow;
+      since_target[f] = now - head_target_q[f];
+      eligible[f]     = head_ready_q[f] && !since_target[f][63] &&
+                        !(transfer && release_flow_q == 3'(f));
+      after_start[f]  = 3'(f) > start_flow;
     end
   end
 
diff -ru a/rtl/pdv_regs.sv b/rtl/pdv_regs.sv
--- a/rtl/pdv_regs.sv
+++ b/rtl/pdv_regs.sv
@@ -60,6 +60,9 @@
   localparam logic [31:0] ID     = 32'h5044_5631;
   localparam logic [31:0] PARAMS = {16'd0, 8'd24, 4'd0, 4'(FLOWS)};
 
+  // ECO 1: release compare across the wrap of the core time value
+  localparam logic [31:0] REVISION = 32'd1;
+
   typedef enum logic [1:0] {
     IDLE     = 2'd0,
     WAIT_TOD = 2'd1,
@@ -180,6 +183,7 @@
       6'h00:   global_value = ID;
       6'h01:   global_value = PARAMS;
       6'h02:   global_value = scratch;
+      6'h03:   global_value = REVISION;
       default: global_value = 32'd0;
     endcase
   end
