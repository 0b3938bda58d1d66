diff -ru a/rtl/fb_axi_regs.sv b/rtl/fb_axi_regs.sv
--- a/rtl/fb_axi_regs.sv
+++ b/rtl/fb_axi_regs.sv
@@ -37,6 +37,7 @@
   input  logic [15:0]  commit_frame,
   input  logic [15:0]  frame_count,
   input  logic [1:0]   errors,
+  input  logic [NUM_LANES-1:0] errors_lane,
   input  logic         running
 );
 
@@ -303,12 +304,12 @@
     read_value = '0;
     read_mapped = 1'b1;
     case (read_word)
-      WORD_ID: read_value = {16'h4642, 8'h01, 8'(NUM_LANES)};
+      WORD_ID: read_value = {16'h4642, 8'h02, 8'(NUM_LANES)};
       WORD_COMMIT: read_value = '0;
       WORD_STATUS: read_value = {23'd0, running && !core_reset, 1'b0, cause, result, core_reset, busy};
       WORD_COMMIT_FRAME: read_value = core_reset ? 32'd0 : {16'd0, commit_frame};
       WORD_FRAME_COUNT: read_value = core_reset ? 32'd0 : {16'd0, frame_count};
-      WORD_ERRORS: read_value = core_reset ? 32'd0 : {30'd0, errors};
+      WORD_ERRORS: read_value = core_reset ? 32'd0 : {16'd0, 8'(errors_lane), 6'd0, errors};
       default: begin
         read_mapped = |read_hit;
         read_value = shadow_read;
diff -ru a/rtl/fb_config.sv b/rtl/fb_config.sv
--- a/rtl/fb_config.sv
+++ b/rtl/fb_config.sv
@@ -1,7 +1,9 @@
 // Core side of the commit handshake: candidate bank, copy confirmation, result and error flags.
 module fb_config
   import fb_pkg::*;
-(
+#(
+  parameter int NUM_LANES = 8
+) (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
@@ -15,6 +17,7 @@
   output logic [2:0]   cause,
   output logic [15:0]  commit_frame,
   output logic [1:0]   errors,
+  output logic [NUM_LANES-1:0] errors_lane,   // UNDERFLOW per lane
 
   // FRAME ARITHMETIC
   output fb_config_t   candidate,
@@ -30,6 +33,7 @@
 
   // MAPPER
   input  logic         error_underflow,
+  input  logic [NUM_LANES-1:0] error_underflow_lane,
   input  logic         error_l1_sync
 );
 
@@ -170,10 +174,13 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       errors <= '0;
+      errors_lane <= '0;
     end else if (accept) begin
       errors <= {error_l1_sync, error_underflow};
+      errors_lane <= error_underflow_lane;
     end else begin
       errors <= errors | {error_l1_sync, error_underflow};
+      errors_lane <= errors_lane | error_underflow_lane;
     end
   end
 
diff -ru a/rtl/fb_mapper.sv b/rtl/fb_mapper.sv
--- a/rtl/fb_mapper.sv
+++ b/rtl/fb_mapper.sv
@@ -27,6 +27,7 @@
   output logic                   mux_last,
   output logic                   mux_frame,
   output logic                   error_underflow,
+  output logic [NUM_LANES-1:0]   error_underflow_lane,
   output logic                   error_l1_sync
 );
 
@@ -447,13 +448,18 @@
   assign l1_pop = select_i[SELECT_L1];
 
   // ERRORS
+  logic waiting_in_symbol;
+
+  assign waiting_in_symbol = running && space && !symbol_first && !l1_phase;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       error_underflow <= 1'b0;
+      error_underflow_lane <= '0;
       error_l1_sync <= 1'b0;
     end else begin
-      error_underflow <= running && space && !symbol_first && !l1_phase
-                         && |(segment_source[NUM_LANES-1:0] & ~lane_available);
+      error_underflow <= waiting_in_symbol && |(segment_source[NUM_LANES-1:0] & ~lane_available);
+      error_underflow_lane <= {NUM_LANES{waiting_in_symbol}} & segment_source[NUM_LANES-1:0] & ~lane_available;
       error_l1_sync <= mux_select[SELECT_L1] && l1_read_last != final_l1_m;
     end
   end
diff -ru a/rtl/frame_builder.sv b/rtl/frame_builder.sv
--- a/rtl/frame_builder.sv
+++ b/rtl/frame_builder.sv
@@ -88,6 +88,7 @@
   logic [15:0] commit_frame;
   logic [15:0] frame_count;
   logic [1:0]  errors;
+  logic [NUM_LANES-1:0] errors_lane;
   logic        running;
 
   fb_axi_regs #(
@@ -122,6 +123,7 @@
     .commit_frame(commit_frame),
     .frame_count(frame_count),
     .errors(errors),
+    .errors_lane(errors_lane),
     .running(running)
   );
 
@@ -135,9 +137,12 @@
   logic        pending_taken;
   logic        page_complete;
   logic        error_underflow;
+  logic [NUM_LANES-1:0] error_underflow_lane;
   logic        error_l1_sync;
 
-  fb_config u_config (
+  fb_config #(
+    .NUM_LANES(NUM_LANES)
+  ) u_config (
     .clk(clk),
     .rst_n(core_rst_n),
     .scan_en(scan_en),
@@ -149,6 +154,7 @@
     .cause(core_cause),
     .commit_frame(commit_frame),
     .errors(errors),
+    .errors_lane(errors_lane),
     .candidate(candidate),
     .calc_start(calc_start),
     .calc_done(calc_done),
@@ -158,6 +164,7 @@
     .frame_count(frame_count),
     .page_complete(page_complete),
     .error_underflow(error_underflow),
+    .error_underflow_lane(error_underflow_lane),
     .error_l1_sync(error_l1_sync)
   );
 
@@ -340,6 +347,7 @@
     .mux_last(mux_last),
     .mux_frame(mux_frame),
     .error_underflow(error_underflow),
+    .error_underflow_lane(error_underflow_lane),
     .error_l1_sync(error_l1_sync)
   );
 
