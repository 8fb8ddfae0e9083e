--- a/rtl/pdv_delay.sv
+++ b/rtl/pdv_delay.sv
@@ -49,6 +49,7 @@
   localparam int          SLOTS        = 24;
   localparam logic [1:0]  MODE_SEQ     = 2'd1;
   localparam logic [1:0]  MODE_CDF     = 2'd2;
+  localparam logic [1:0]  MODE_ONCE    = 2'd3;
   localparam logic [31:0] PRNG_TAPS    = 32'h80200003;
   localparam logic [47:0] OFFSET_HIGH  = 48'h60;
 
@@ -115,18 +116,18 @@
 
   logic [31:0] step_state    [1:FLOWS-1];
   logic [8:0]  next_position [1:FLOWS-1];
+  logic        last_position [1:FLOWS-1];
   logic [8:0]  draw_offset   [1:FLOWS-1];
   logic        draw_read     [1:FLOWS-1];
 
   always_comb begin
     for (int f = 1; f < FLOWS; f++) begin
       logic [8:0] mask;
-      logic       wrap;
       mask             = (order_q[f] >= 4'd9) ? 9'h1FF : 9'((10'd1 << order_q[f]) - 10'd1);
       step_state[f]    = {1'b0, state_q[f][31:1]} ^ (state_q[f][0] ? PRNG_TAPS : 32'd0);
-      wrap             = ({1'b0, position_q[f]} + 10'd1 >= length_q[f]) || (position_q[f] == 9'd511);
-      next_position[f] = wrap ? 9'd0 : position_q[f] + 9'd1;
-      draw_read[f]     = (mode_q[f] == MODE_SEQ) || (mode_q[f] == MODE_CDF);
+      last_position[f] = ({1'b0, position_q[f]} + 10'd1 >= length_q[f]) || (position_q[f] == 9'd511);
+      next_position[f] = last_position[f] ? 9'd0 : position_q[f] + 9'd1;
+      draw_read[f]     = (mode_q[f] != 2'd0);
       draw_offset[f]   = (mode_q[f] == MODE_CDF) ? (step_state[f][8:0] & mask) : position_q[f];
     end
   end
@@ -236,6 +237,9 @@
           if (mode_q[f] == MODE_SEQ) begin
             position_q[f] <= next_position[f];
           end
+          if (mode_q[f] == MODE_ONCE && !last_position[f]) begin
+            position_q[f] <= next_position[f];
+          end
           if (mode_q[f] == MODE_CDF) begin
             state_q[f] <= step_state[f];
           end
--- a/rtl/pdv_regs.sv
+++ b/rtl/pdv_regs.sv
@@ -60,8 +60,8 @@
   localparam logic [31:0] ID     = 32'h5044_5631;
   localparam logic [31:0] PARAMS = {16'd0, 8'd24, 4'd0, 4'(FLOWS)};
 
-  // ECO 1: release compare across the wrap of the core time value
-  localparam logic [31:0] REVISION = 32'd1;
+  // ECO 2: sequence-once mode
+  localparam logic [31:0] REVISION = 32'd2;
 
   typedef enum logic [1:0] {
     IDLE     = 2'd0,
