diff --git a/rtl/nlm_reset_sync.sv b/rtl/nlm_reset_sync.sv
index 9d08711..c751399 100644
--- a/rtl/nlm_reset_sync.sv
+++ b/rtl/nlm_reset_sync.sv
@@ -1,4 +1,6 @@
-module nlm_reset_sync (
+module nlm_reset_sync #(
+  parameter bit TIMED = 1'b0
+) (
   input  logic clk,
   input  logic rst_pin_n,
   input  logic test_mode,
@@ -9,9 +11,26 @@ module nlm_reset_sync (
 
   always_ff @(posedge clk or negedge rst_pin_n) begin
     if (!rst_pin_n) begin
-      release_stage <= 2'b00;
+      release_stage[0] <= 1'b0;
     end else begin
-      release_stage <= {release_stage[0], 1'b1};
+      release_stage[0] <= 1'b1;
+    end
+  end
+
+  // Without a reset on the second stage the domain enters reset at a clock
+  // edge, timed like data, so that clock gates whose enables the reset
+  // clears all decide at the same edge.
+  if (TIMED) begin : g_timed
+    always_ff @(posedge clk) begin
+      release_stage[1] <= release_stage[0];
+    end
+  end else begin : g_pin
+    always_ff @(posedge clk or negedge rst_pin_n) begin
+      if (!rst_pin_n) begin
+        release_stage[1] <= 1'b0;
+      end else begin
+        release_stage[1] <= release_stage[0];
+      end
     end
   end
 
diff --git a/rtl/nlm_stream_in.sv b/rtl/nlm_stream_in.sv
index 6888394..8b2bcb7 100644
--- a/rtl/nlm_stream_in.sv
+++ b/rtl/nlm_stream_in.sv
@@ -26,6 +26,7 @@ module nlm_stream_in (
   output logic [10:0] last_line,
   output logic [5:0]  error_set,
   output logic        frame_boundary,
+  output logic        passing,
   output logic        slice_run,
   output logic        pipeline_busy
 );
@@ -65,6 +66,7 @@ module nlm_stream_in (
   logic [3:0]  blank_count;
   logic [4:0]  flight;
   logic        bypass_open;
+  logic        pass_held;
   logic        step_real;
   logic        at_width;
   logic        line_sends;
@@ -113,7 +115,7 @@ module nlm_stream_in (
 
     case (phase)
       IDLE: begin
-        if (in_valid && in_user && !bypass) begin
+        if (in_valid && in_user && !passing) begin
           step_valid = 1'b1;
           step_real = 1'b1;
           frame_start = 1'b1;
@@ -324,18 +326,30 @@ module nlm_stream_in (
 
   assign pipeline_busy = flight != 5'd0;
 
+  // A load that switches filtering on keeps the stream passing up to the
+  // next tuser beat, so the bypass frame in progress is never cut.
+  assign passing = bypass | (pass_held & ~(in_valid & in_user));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pass_held <= 1'b0;
+    end else begin
+      pass_held <= passing;
+    end
+  end
+
   // bypass line tracking
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bypass_open <= 1'b0;
-    end else if (bypass && in_valid) begin
-      bypass_open <= ~in_last;
+    end else if (in_valid) begin
+      bypass_open <= passing & ~in_last;
     end
   end
 
   // load point for the ring configuration
   always_comb begin
-    if (bypass) begin
+    if (passing) begin
       frame_boundary = ~in_valid & ~bypass_open;
     end else begin
       frame_boundary = (phase_next == IDLE) & ~pipeline_busy;
diff --git a/rtl/nlm_top.sv b/rtl/nlm_top.sv
index 40a1f39..d0fa10b 100644
--- a/rtl/nlm_top.sv
+++ b/rtl/nlm_top.sv
@@ -40,6 +40,7 @@ module nlm_top (
   logic [5:0]  error_set;
   logic        cfg_load;
   logic        cfg_bypass;
+  logic        passing;
   logic [10:0] cfg_height;
   logic        in_valid;
   logic [11:0] in_pixel;
@@ -92,7 +93,9 @@ module nlm_top (
     .rst_n     (pix_rst_n)
   );
 
-  nlm_reset_sync u_ring_reset (
+  nlm_reset_sync #(
+    .TIMED (1'b1)
+  ) u_ring_reset (
     .clk       (clk_ring),
     .rst_pin_n (rst_ring_n),
     .test_mode (test_mode),
@@ -150,6 +153,7 @@ module nlm_top (
     .last_line        (last_line),
     .error_set        (error_set),
     .frame_boundary   (frame_boundary),
+    .passing          (passing),
     .slice_run        (slice_run),
     .pipeline_busy    (pipeline_busy)
   );
@@ -347,7 +351,7 @@ module nlm_top (
   nlm_stream_out u_stream_out (
     .clk            (clk_pix),
     .rst_n          (pix_rst_n),
-    .bypass         (cfg_bypass),
+    .bypass         (passing),
     .in_valid       (in_valid),
     .in_pixel       (in_pixel),
     .in_user        (in_user),
