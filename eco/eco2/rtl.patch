--- a/rtl/fb_axi_regs.sv
+++ b/rtl/fb_axi_regs.sv
@@ -36,7 +36,7 @@
   input  logic [2:0]   core_cause,
   input  logic [15:0]  commit_frame,
   input  logic [15:0]  frame_count,
-  input  logic [1:0]   errors,
+  input  logic [2:0]   errors,
   input  logic [NUM_LANES-1:0] errors_lane,
   input  logic         running
 );
@@ -304,12 +304,12 @@
     read_value = '0;
     read_mapped = 1'b1;
     case (read_word)
-      WORD_ID: read_value = {16'h4642, 8'h02, 8'(NUM_LANES)};
+      WORD_ID: read_value = {16'h4642, 8'h03, 8'(NUM_LANES)};
       WORD_COMMIT: read_value = '0;
       WORD_STATUS: read_value = {23'd0, running && !core_reset, 1'b0, cause, result, core_reset, busy};
       WORD_COMMIT_FRAME: read_value = core_reset ? 32'd0 : {16'd0, commit_frame};
       WORD_FRAME_COUNT: read_value = core_reset ? 32'd0 : {16'd0, frame_count};
-      WORD_ERRORS: read_value = core_reset ? 32'd0 : {16'd0, 8'(errors_lane), 6'd0, errors};
+      WORD_ERRORS: read_value = core_reset ? 32'd0 : {16'd0, 8'(errors_lane), 5'd0, errors};
       default: begin
         read_mapped = |read_hit;
         read_value = shadow_read;
--- a/rtl/fb_config.sv
+++ b/rtl/fb_config.sv
@@ -16,7 +16,7 @@
   output logic [1:0]   result,             // settled before the acknowledge falls
   output logic [2:0]   cause,
   output logic [15:0]  commit_frame,
-  output logic [1:0]   errors,
+  output logic [2:0]   errors,             // STALL, L1_SYNC, UNDERFLOW
   output logic [NUM_LANES-1:0] errors_lane,   // UNDERFLOW per lane
 
   // FRAME ARITHMETIC
@@ -34,7 +34,10 @@
   // MAPPER
   input  logic         error_underflow,
   input  logic [NUM_LANES-1:0] error_underflow_lane,
-  input  logic         error_l1_sync
+  input  logic         error_l1_sync,
+
+  // OUTPUT
+  input  logic         error_stall         // a cell held back inside a symbol
 );
 
   typedef enum logic [2:0] {
@@ -176,10 +179,10 @@
       errors <= '0;
       errors_lane <= '0;
     end else if (accept) begin
-      errors <= {error_l1_sync, error_underflow};
+      errors <= {error_stall, error_l1_sync, error_underflow};
       errors_lane <= error_underflow_lane;
     end else begin
-      errors <= errors | {error_l1_sync, error_underflow};
+      errors <= errors | {error_stall, error_l1_sync, error_underflow};
       errors_lane <= errors_lane | error_underflow_lane;
     end
   end
--- a/rtl/frame_builder.sv
+++ b/rtl/frame_builder.sv
@@ -87,7 +87,7 @@
   logic [2:0]  core_cause;
   logic [15:0] commit_frame;
   logic [15:0] frame_count;
-  logic [1:0]  errors;
+  logic [2:0]  errors;
   logic [NUM_LANES-1:0] errors_lane;
   logic        running;
 
@@ -165,7 +165,8 @@
     .page_complete(page_complete),
     .error_underflow(error_underflow),
     .error_underflow_lane(error_underflow_lane),
-    .error_l1_sync(error_l1_sync)
+    .error_l1_sync(error_l1_sync),
+    .error_stall(cell_valid && !cell_ready && !cell_first)
   );
 
   fb_frame_calc #(
