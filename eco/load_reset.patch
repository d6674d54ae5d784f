diff --git a/model/nlm_model.py b/model/nlm_model.py
index 7af0b5b..53745f1 100644
--- a/model/nlm_model.py
+++ b/model/nlm_model.py
@@ -353,6 +353,7 @@ class _Stream:
         self.flush_end = None
         self.line_open = False
         self.previous_beat = None
+        self.passing = False
 
     def horizon(self, last_input):
         end = last_input + 1
@@ -379,7 +380,10 @@ class _Stream:
         if self.pending and self.pending[0][0] <= cycle and self.at_boundary(cycle):
             self.load(cycle)
 
-        if self.active.bypass:
+        if self.passing and beat is not None and beat.user:
+            self.passing = False
+
+        if self.active.bypass or self.passing:
             self.bypass(cycle, beat)
         elif self.state == IDLE:
             if beat is not None and beat.user:
@@ -395,12 +399,15 @@ class _Stream:
     # configuration load
 
     def at_boundary(self, cycle):
-        if self.active.bypass:
+        if self.active.bypass or self.passing:
             return not self.line_open and self.previous_beat != cycle - 1
         return self.state == IDLE and (self.busy_until is None or cycle > self.busy_until)
 
     def load(self, cycle):
         _, config = self.pending.pop(0)
+        # a load that switches filtering on passes beats up to the next tuser beat
+        if self.active.bypass and not config.bypass:
+            self.passing = True
         self.loads.append(Load(cycle, config, dict(self.status)))
         self.status = dict.fromkeys(FLAGS, 0)
         self.active = config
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
index 6888394..4de1f24 100644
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
@@ -324,18 +326,32 @@ module nlm_stream_in (
 
   assign pipeline_busy = flight != 5'd0;
 
-  // bypass line tracking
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
+  // bypass line tracking, cleared while the stream is filtered
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bypass_open <= 1'b0;
-    end else if (bypass && in_valid) begin
+    end else if (!passing) begin
+      bypass_open <= 1'b0;
+    end else if (in_valid) begin
       bypass_open <= ~in_last;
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
diff --git a/tb/nlm_tb_model.sv b/tb/nlm_tb_model.sv
index 5cdc169..dd0303c 100644
--- a/tb/nlm_tb_model.sv
+++ b/tb/nlm_tb_model.sv
@@ -260,6 +260,7 @@ package nlm_tb_model;
 
     bit bypass_line_open;
     int bypass_last_beat_edge;
+    bit passing;
 
     bit log_refs;
     int ref_log[$];
@@ -300,6 +301,7 @@ package nlm_tb_model;
       img = new(MAX_WIDTH, MAX_HEIGHT, MAX_WIDTH);
       bypass_line_open = 0;
       bypass_last_beat_edge = -100;
+      passing = 0;
       log_refs = 0;
       error_count = 0;
       error_edge = -1;
@@ -321,6 +323,7 @@ package nlm_tb_model;
       flags = 0;
       hold = 0;
       bypass_line_open = 0;
+      passing = 0;
       ref_log.delete();
       in_reset = 1;
     endfunction
@@ -343,11 +346,12 @@ package nlm_tb_model;
       request_pending = 0;
       state = IDLE;
       bypass_line_open = 0;
+      passing = 0;
     endfunction
 
     function bit at_boundary(int e);
       if (!config_known) return 1;
-      if (active.bypass) return !bypass_line_open && bypass_last_beat_edge < e - 1;
+      if (active.bypass || passing) return !bypass_line_open && bypass_last_beat_edge < e - 1;
       normalize(e);
       return state == IDLE && pending_events == 0 && last_output_edge < e;
     endfunction
@@ -369,7 +373,8 @@ package nlm_tb_model;
       if (e < first_accept_edge) return;
       if (request_pending && e >= request_edge && at_boundary(e)) do_load(e);
       if (!config_known) return;
-      if (active.bypass) begin
+      if (passing && valid && user) passing = 0;
+      if (active.bypass || passing) begin
         if (valid) begin
           expect_t b;
           b.ref_edge = e;
@@ -391,6 +396,10 @@ package nlm_tb_model;
     endfunction
 
     function void do_load(int e);
+      // a load that switches filtering on passes beats up to the next tuser
+      // beat, and a load while they pass leaves them passing
+      if (!config_known || !request_known) passing = 0;
+      else if (active.bypass) passing = !request_config.bypass;
       active = request_config;
       config_known = request_known;
       hold = flags;
diff --git a/tb/nlm_top_tb.sv b/tb/nlm_top_tb.sv
index 26c90ae..c5d735b 100644
--- a/tb/nlm_top_tb.sv
+++ b/tb/nlm_top_tb.sv
@@ -261,7 +261,10 @@ module nlm_top_tb;
     if (pm.expected.exists(e)) begin
       x = pm.expected[e];
       pm.expected.delete(e);
-      if (!m_axis_tvalid) begin
+      if (!m_axis_tvalid && x.frame == 0) begin
+        fail($sformatf("missing output beat: the beat accepted at edge %0d passes with data %0d tuser %0d tlast %0d",
+                       x.ref_edge, x.data, x.user, x.last));
+      end else if (!m_axis_tvalid) begin
         fail($sformatf("missing output beat: frame %0d pixel (%0d, %0d) data %0d tuser %0d tlast %0d",
                        x.frame, x.x, x.y, x.data, x.user, x.last));
       end else begin
@@ -336,14 +339,16 @@ module nlm_top_tb;
       if (rec_in_reset || s - 1 < ring_first_accept) begin
         if (!ring_busy && !reset_starts && s >= ring_judge_sample) fail("ring_busy low before the ring reset release completes");
       end else if (reset_starts) begin
-        // ring_busy may already show the reset, so it says nothing about edge s - 1
-        accepted = !hs_active;
+        // a shift or commit at edge r - 1 is dropped, and ring_busy says
+        // nothing about that edge
+        accepted = 0;
       end else if (hs_active) begin
         if (!ring_busy) begin
           if (!hs_disturbed && s < hs_commit_edge + 9)
             fail($sformatf("ring_busy fell %0d edges after the commit, before a handshake can complete", s - hs_commit_edge));
           if (!hs_disturbed) begin
             if (pm.request_pending) fail("ring_busy fell before the pixel domain loaded the commit");
+            else check_fall_after_load(s - 1);
             for (int i = 0; i < 6; i++) begin
               ring_stages[12 + i] = pm.hold[i];
               ring_known[12 + i] = 1'b1;
@@ -371,8 +376,9 @@ module nlm_top_tb;
       if (accepted && rec_commit) accept_commit(s - 1);
     end
     if (reset_starts) begin
-      // shifts accepted but not yet moved are dropped in every segment
-      while (move_edge.size() > 0 && move_edge[move_edge.size() - 1] >= s) begin
+      // the reset takes effect at edge r = s: a shift accepted at r - 2
+      // still moves at r, and none accepted later moves
+      while (move_edge.size() > 0 && move_edge[move_edge.size() - 1] > s) begin
         void'(move_edge.pop_back());
         void'(move_bit.pop_back());
       end
@@ -382,7 +388,7 @@ module nlm_top_tb;
       end
     end
     if (!rst_ring_n) begin
-      if (!ring_busy && s >= ring_judge_sample) fail("ring_busy low while rst_ring_n is low");
+      if (!ring_busy && s >= ring_judge_sample && !reset_starts) fail("ring_busy low while rst_ring_n is low");
       ring_in_reset = 1;
       ring_reset_sample = s;
     end else if (ring_in_reset) begin
@@ -396,6 +402,15 @@ module nlm_top_tb;
     rec_commit = ring_commit;
   endtask
 
+  // ring_busy falls at the sixth clk_ring edge after the load, or up to two
+  // edges later (interface, Commit); f is the edge at which it fell
+  function automatic void check_fall_after_load(int f);
+    int first = ring_edge_after(pix_edge_time(pm.last_load_edge));
+    if (f < first + 5 || f > first + 7)
+      fail($sformatf("ring_busy fell at ring edge %0d, which is edge %0d after the load at pixel edge %0d, not the sixth to eighth",
+                     f, f - first + 1, pm.last_load_edge));
+  endfunction
+
   task automatic accept_commit(int t);
     ring_t snapshot = ring_stages;
     ring_t snapshot_known = ring_known;
@@ -411,9 +426,14 @@ module nlm_top_tb;
     hs_disturbed = 0;
     hs_commit_edge = t;
     commits_accepted++;
-    pm.request(cfg, known, pix_edge_after(ring_edge_time(t + 3)) + 2);
+    pm.request(cfg, known, request_edge(t));
   endtask
 
+  // first pixel edge at which the request of a commit at ring edge t can load
+  function automatic int request_edge(int t);
+    return pix_edge_after(ring_edge_time(t + 3)) + 2;
+  endfunction
+
   // stimulus: a task drives just after the falling edge and the clock
   // process idles every input that nothing drove
 
@@ -1340,21 +1360,60 @@ module nlm_top_tb;
     send_frame(img);
     min_vblank(12);
     drain();
+
+    run_reset_ring_phase();
   endtask
 
-  // settles the race outcomes of a reset during a commit by one beat: a
-  // beat with tlast and without tuser passes in bypass and is dropped while
-  // filtering
+  // A ring reset falls before or after a ring edge while a shift is accepted
+  // at every edge, so shifts are in flight at r - 2, r - 1 and r. The next
+  // ring write reads every stage back on ring_dout. The ports see one reset
+  // for every segment, so the spread between segments is not tested here.
+  task automatic run_reset_ring_phase();
+    real offsets[6] = '{-1.9, -1.5, -1.1, -0.7, 0.5, 1.0};
+    ring_t data;
+    for (int i = 0; i < RING_STAGES / 32 + 1; i++) data = {data, rand32()};
+    ring_write(data);
+    ring_idle(4);
+    foreach (offsets[k]) begin
+      int edge_near = ring_upcoming() + 8;
+      real fall = ring_edge_time(edge_near) + offsets[k];
+      int r = (offsets[k] < 0.0) ? edge_near : edge_near + 1;
+      int errors = error_total;
+      int shifts = shifts_accepted;
+      fork
+        while (ring_upcoming() <= r + 1) ring_cycle(rand32() % 2, 1'b1, 1'b0);
+        begin
+          #(fall - $realtime);
+          rst_ring_n = 1'b0;
+          #(safe_time(fall + RESET_LENGTH + 20.0) - $realtime);
+          rst_ring_n = 1'b1;
+        end
+      join
+      settle();
+      if (ring_reset_sample < r || ring_reset_sample > r + 3)
+        fail($sformatf("bench: the monitor took the ring reset at edge %0d, not %0d", ring_reset_sample, r));
+      for (int i = 0; i < RING_STAGES / 32 + 1; i++) data = {data, rand32()};
+      ring_write(data);
+      ring_idle(4);
+      $display("NOTE ring reset %0.1f ns from ring edge %0d: %0d shifts accepted, %0d mismatches",
+               offsets[k], edge_near, shifts_accepted - shifts, error_total - errors);
+    end
+    $display("NOTE ring reset phase: one reset for every segment, the spread between segments not modelled");
+  endtask
+
+  // settles the race outcomes of a reset during a commit by one beat with
+  // tuser and tlast: it passes in bypass, and after a load that switched
+  // filtering on it starts a frame that ends at once with a width error
   task automatic probe_config(output bit bypass_seen);
     int p;
     pm.unresolve();
     px_idle(2);
     p = px_upcoming();
     probe_edge = p;
-    px_pixel(1234, 1'b0, 1'b1);
+    px_pixel(1234, 1'b1, 1'b1);
     px_idle(3);
     bypass_seen = probe_valid;
-    if (probe_valid && (probe_data != 12'd1234 || probe_user || !probe_last))
+    if (probe_valid && (probe_data != 12'd1234 || !probe_user || !probe_last))
       fail($sformatf("probe beat passed as data %0d tuser %0d tlast %0d", probe_data, probe_user, probe_last));
     probe_valid = 0;
   endtask
@@ -1444,7 +1503,10 @@ module nlm_top_tb;
         previous = outcome;
         if (changes > 1) fail($sformatf("reset sweep %0d: outcome changed back at step %0d", kind, d));
         if (bypass_seen) pm.resolve(default_cfg);
-        else pm.resolve(cfg);
+        else begin
+          pm.resolve(cfg);
+          pm.flags |= 6'b1 << FLAG_WIDTH;
+        end
         img = frame_image(4, 4);
         send_frame(img);
         min_vblank(4);
@@ -1588,7 +1650,7 @@ module nlm_top_tb;
     px_idle(4);
 
     // a commit reaches the pixel domain inside an open line: the line
-    // passes whole, then filtering waits for tuser
+    // passes whole, and beats pass on up to the next tuser
     fork
       begin
         for (int i = 0; i < 200; i++) px_pixel(rand_range(0, 4095), i == 0, i == 199);
@@ -1646,6 +1708,166 @@ module nlm_top_tb;
     send_frame(img);
     min_vblank(9);
     drain();
+
+    run_commit_phase();
+    run_passing_load_phase();
+  endtask
+
+  // A commit that switches filtering on while a bypass frame of 12 lines of
+  // 30 beats passes, one line every 38 cycles. The request reaches the pixel
+  // domain in line 4 at each phase: inside the line, on its tlast beat, in
+  // the blanking, and on the next line's first beat. The frame must leave
+  // whole and the next one is filtered.
+  task automatic run_commit_phase();
+    localparam int W = 30;
+    localparam int H = 12;
+    localparam int PERIOD = W + MIN_HBLANK;
+    int phases[7] = '{12, 29, 30, 31, 35, 37, 38};
+    nlm_config cfg = random_config(1'b0, H, 1);
+    nlm_image img;
+    write_config(cfg);
+    ring_idle(4);
+    foreach (phases[k]) begin
+      int t;
+      int start;
+      int loads;
+      int beats;
+      int frames;
+      int load_line;
+      int load_cycle;
+      reset_pulse(1'b1, 1'b0, $realtime + 3.0);
+      settle();
+      if (!pm.active.bypass) fail("bench: bypass not active after the pixel reset");
+      loads = pm.load_count;
+      beats = beats_checked;
+      frames = pm.frames_started;
+
+      // the commit is accepted 130 to 170 cycles after the first beat
+      t = ring_upcoming() + 40;
+      start = request_edge(t) - (4 * PERIOD + phases[k]);
+      fork
+        begin
+          px_until(start);
+          img = frame_image(W, H);
+          send_frame(img);
+        end
+        begin
+          ring_until(t);
+          ring_cycle(rand32() % 2, 1'b0, 1'b1);
+          wait_busy_low(200);
+        end
+      join
+      min_vblank(W);
+      img = frame_image(W, H);
+      send_frame(img);
+      min_vblank(W);
+      drain();
+
+      load_line = (pm.last_load_edge - start) / PERIOD;
+      load_cycle = (pm.last_load_edge - start) % PERIOD;
+      $display("NOTE commit phase %0d: commit %0d cycles after the first beat, request on cycle %0d of a line, load on cycle %0d of line %0d, %0d beats compared",
+               k, pix_edge_after(ring_edge_time(t)) - start, phases[k], load_cycle, load_line, beats_checked - beats);
+      if (pm.load_count != loads + 1 || pm.last_load_edge < start || pm.last_load_edge > start + H * PERIOD)
+        fail("bench: the load did not happen while the bypass frame passed");
+      if (pm.frames_started != frames + 1 || pm.frame_config.bypass)
+        fail("bench: the model filtered no frame after the load");
+      if (beats_checked - beats != 2 * W * H)
+        fail($sformatf("commit phase %0d: %0d output beats compared, expected %0d", k, beats_checked - beats, 2 * W * H));
+    end
+  endtask
+
+  // A second commit while beats still pass after a load that switched
+  // filtering on. The bypass frame has 10 lines of 64 beats, with 4 idle
+  // cycles after beat 31 of each line and the minimum blanking between
+  // lines. The first commit loads in line 1 and switches filtering on. The
+  // request of a second commit, with the same fields, reaches the pixel
+  // domain in line 5 at each phase: before the idle cycles, in them, after
+  // them, on the tlast beat and in the blanking. Its load must wait for a
+  // cycle after no accepted beat with no line open, which the bench's model
+  // gives, and the ring monitor holds ring_busy's fall to the sixth to
+  // eighth ring edge after that load. The frame must leave whole and the
+  // next one is filtered.
+  task automatic run_passing_load_phase();
+    localparam int W = 64;
+    localparam int H = 10;
+    localparam int GAP_AT = 31;
+    localparam int GAP = 4;
+    localparam int PERIOD = W + GAP + MIN_HBLANK;
+    int phases[6] = '{4, 20, 33, 45, 67, 70};
+    nlm_config cfg = random_config(1'b0, H, 1);
+    nlm_image img;
+    write_config(cfg);
+    ring_idle(4);
+    foreach (phases[k]) begin
+      int t1;
+      int t2;
+      int start;
+      int target;
+      int loads;
+      int beats;
+      int frames;
+      int first_load;
+      int load_line;
+      int load_cycle;
+      reset_pulse(1'b1, 1'b0, $realtime + 3.0);
+      settle();
+      if (!pm.active.bypass) fail("bench: bypass not active after the pixel reset");
+      loads = pm.load_count;
+      beats = beats_checked;
+      frames = pm.frames_started;
+
+      // the second request reaches the pixel domain on cycle phases[k] of
+      // line 5, and the first one in line 1, 5 to 15 cycles into it
+      t1 = ring_upcoming() + 40;
+      t2 = t1 + int'($floor(real'(4 * PERIOD + phases[k] - 10) * pix_period / RING_PERIOD + 0.5));
+      start = request_edge(t2) - (5 * PERIOD + phases[k]);
+      target = request_edge(t2);
+      first_load = -1;
+      fork
+        begin
+          px_until(start);
+          img = frame_image(W, H);
+          frames_sent++;
+          for (int y = 0; y < H; y++) begin
+            for (int x = 0; x < W; x++) begin
+              px_pixel(img.pixel[y * W + x], x == 0 && y == 0, x == W - 1);
+              if (x == GAP_AT) px_idle(GAP);
+            end
+            if (y < H - 1) px_idle(MIN_HBLANK);
+          end
+        end
+        begin
+          ring_until(t1);
+          ring_cycle(rand32() % 2, 1'b0, 1'b1);
+          wait_busy_low(200);
+          first_load = pm.last_load_edge;
+          if (pm.active.bypass || !pm.passing) fail("bench: the first load did not switch filtering on with beats passing");
+          ring_until(t2);
+          ring_cycle(rand32() % 2, 1'b0, 1'b1);
+          wait_busy_low(200);
+        end
+      join
+      min_vblank(W);
+      img = frame_image(W, H);
+      send_frame(img);
+      min_vblank(W);
+      drain();
+
+      load_line = (pm.last_load_edge - start) / PERIOD;
+      load_cycle = (pm.last_load_edge - start) % PERIOD;
+      $display("NOTE passing load %0d: first load on cycle %0d of line %0d, second request on cycle %0d of line 5, its load on cycle %0d of line %0d, %0d beats compared",
+               k, (first_load - start) % PERIOD, (first_load - start) / PERIOD, request_edge(t2) - start - 5 * PERIOD,
+               load_cycle, load_line, beats_checked - beats);
+      if (request_edge(t1) < start + PERIOD + 5 || request_edge(t1) > start + PERIOD + 15)
+        fail($sformatf("bench: the first request reached the pixel domain on edge %0d of the frame", request_edge(t1) - start));
+      if (pm.load_count != loads + 2 || first_load < start + PERIOD || pm.last_load_edge < target ||
+          pm.last_load_edge > start + H * PERIOD)
+        fail("bench: the loads did not happen while the bypass frame passed");
+      if (pm.frames_started != frames + 1 || pm.frame_config.bypass)
+        fail("bench: the model filtered no frame after the loads");
+      if (beats_checked - beats != 2 * W * H)
+        fail($sformatf("passing load %0d: %0d output beats compared, expected %0d", k, beats_checked - beats, 2 * W * H));
+    end
   endtask
 
   // top level
@@ -1679,6 +1901,9 @@ module nlm_top_tb;
       "reset_both": run_reset_both();
       "ring": run_ring();
       "bypass": run_bypass();
+      "commit_phase": run_commit_phase();
+      "passing_load": run_passing_load_phase();
+      "reset_ring_phase": run_reset_ring_phase();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
diff --git a/tests/ring_spread.sh b/tests/ring_spread.sh
new file mode 100755
index 0000000..53595cb
--- /dev/null
+++ b/tests/ring_spread.sh
@@ -0,0 +1,37 @@
+#!/usr/bin/env bash
+# Usage: tests/ring_spread.sh OUT [SOURCE [LATE_NS]]
+# SOURCE holds design.json, rtl/ and tests/ (default: the repository root).
+# Runs from the repository root, which holds scripts/sim_cells.py.
+set -euo pipefail
+
+out=$1
+source=${2:-.}
+late=${3:-2.0}
+python=${PYTHON_EXE:-python3}
+sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
+mkdir -p "$out"
+
+rtl=()
+for file in $("$python" -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$source/design.json"); do
+  rtl+=("$source/$file")
+done
+
+"$python" scripts/sim_cells.py "$out/cells.v" >/dev/null
+
+# Verilator, because Icarus merges an instance's input port with the net
+# that drives it, so a force on one slice's pin reaches every slice
+verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
+  -DFUNCTIONAL --top-module ring_spread_tb --Mdir "$out/obj" -o ring_spread -j 4 \
+  "$out/cells.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
+  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
+  "${rtl[@]}" "$source/tests/ring_spread_tb.sv" >"$out/build.log" 2>&1 \
+  || { tail -20 "$out/build.log"; echo "ring spread: FAIL, no simulation"; exit 1; }
+
+timeout 300 "$out/obj/ring_spread" +late_ns="$late" >"$out/ring_spread.log" 2>&1 || true
+grep -E '^(PASS|FAIL) |^ring_spread_tb: ' "$out/ring_spread.log" || true
+
+if grep -q '^FAIL ' "$out/ring_spread.log" || ! grep -q '^ring_spread_tb: PASS$' "$out/ring_spread.log"; then
+  echo "ring spread: FAIL (log $out/ring_spread.log)"
+  exit 1
+fi
+echo "ring spread: PASS"
diff --git a/tests/ring_spread_tb.sv b/tests/ring_spread_tb.sv
new file mode 100644
index 0000000..925f358
--- /dev/null
+++ b/tests/ring_spread_tb.sv
@@ -0,0 +1,285 @@
+`timescale 1ns / 1ps
+
+module ring_spread_tb;
+
+  localparam real PIXEL_PERIOD = 8.333;
+  localparam real RING_PERIOD = 40.0;
+  localparam real RING_PHASE = 13.3;
+  localparam real SAMPLE_GUARD = 0.5;
+  localparam int RING_STAGES = 1082;
+  localparam int TOP_STAGES = 18;
+  localparam int SLICE_STAGES = 266;
+  localparam int SEGMENTS = 5;
+
+  typedef bit [RING_STAGES-1:0] ring_t;
+
+  logic clk_pix = 1'b0;
+  logic clk_ring = 1'b0;
+  logic rst_pix_n = 1'b0;
+  logic rst_ring_n = 1'b0;
+  logic [15:0] m_axis_tdata;
+  logic m_axis_tvalid;
+  logic m_axis_tuser;
+  logic m_axis_tlast;
+  logic ring_din = 1'b0;
+  logic ring_shift = 1'b0;
+  logic ring_commit = 1'b0;
+  logic ring_dout;
+  logic ring_busy;
+  logic [9:0] scan_out;
+
+  nlm_top dut (
+    .clk_pix       (clk_pix),
+    .rst_pix_n     (rst_pix_n),
+    .s_axis_tdata  (16'd0),
+    .s_axis_tvalid (1'b0),
+    .s_axis_tuser  (1'b0),
+    .s_axis_tlast  (1'b0),
+    .m_axis_tdata  (m_axis_tdata),
+    .m_axis_tvalid (m_axis_tvalid),
+    .m_axis_tuser  (m_axis_tuser),
+    .m_axis_tlast  (m_axis_tlast),
+    .clk_ring      (clk_ring),
+    .rst_ring_n    (rst_ring_n),
+    .ring_din      (ring_din),
+    .ring_shift    (ring_shift),
+    .ring_commit   (ring_commit),
+    .ring_dout     (ring_dout),
+    .ring_busy     (ring_busy),
+    .scan_en       (1'b0),
+    .test_mode     (1'b0),
+    .scan_in       (10'd0),
+    .scan_out      (scan_out)
+  );
+
+  int ring_edge = 0;
+  int failures = 0;
+  real late_ns = 2.0;
+  int seed = 1;
+
+  // clocks
+
+  always #(PIXEL_PERIOD / 2.0) clk_pix = ~clk_pix;
+
+  initial begin
+    #(RING_PHASE);
+    forever begin
+      clk_ring = 1'b1;
+      ring_edge++;
+      #(RING_PERIOD / 2.0);
+      clk_ring = 1'b0;
+      #(RING_PERIOD / 2.0);
+    end
+  end
+
+  function automatic real ring_edge_time(int k);
+    return RING_PHASE + real'(k - 1) * RING_PERIOD;
+  endfunction
+
+  // reset spread
+
+  // Slice 3 sees the synchronised ring reset late_ns after the others, as
+  // a clock and reset tree with that skew would deliver it. The force is on
+  // the slice's own pin, and the reach check below fails if the simulator
+  // has merged that pin with the net that feeds the other slices.
+  logic late_reset = 1'b0;
+
+  always @(dut.ring_rst_n) late_reset <= #(late_ns) dut.ring_rst_n;
+
+  // the force is made again at every change, because the simulator takes
+  // its right-hand side only once
+  always @(late_reset) force dut.u_slice3.rst_ring_n = late_reset;
+
+  real top_fall;
+  real slice_fall [4];
+
+  always @(negedge dut.ring_rst_n) top_fall = $realtime;
+  always @(negedge dut.u_slice0.u_ring.rst_ring_n) slice_fall[0] = $realtime;
+  always @(negedge dut.u_slice1.u_ring.rst_ring_n) slice_fall[1] = $realtime;
+  always @(negedge dut.u_slice2.u_ring.rst_ring_n) slice_fall[2] = $realtime;
+  always @(negedge dut.u_slice3.u_ring.rst_ring_n) slice_fall[3] = $realtime;
+
+  function automatic bit spread_applied(real fall);
+    bit ok = top_fall >= fall;
+    for (int k = 0; k < 3; k++) ok &= slice_fall[k] == top_fall;
+    return ok && slice_fall[3] > top_fall + late_ns - 0.01 && slice_fall[3] < top_fall + late_ns + 0.01;
+  endfunction
+
+  // host
+
+  bit [63:0] rng_state;
+
+  function automatic bit random_bit();
+    rng_state ^= rng_state >> 12;
+    rng_state ^= rng_state << 25;
+    rng_state ^= rng_state >> 27;
+    return rng_state[40];
+  endfunction
+
+  // drives the inputs for the next ring edge and returns that edge
+  task automatic ring_cycle(bit din, bit shift, output int t);
+    @(negedge clk_ring);
+    #0.1;
+    ring_din = din;
+    ring_shift = shift;
+    t = ring_edge + 1;
+  endtask
+
+  task automatic ring_idle(int n);
+    int t;
+    repeat (n) ring_cycle(1'b0, 1'b0, t);
+  endtask
+
+  // Writes image, R[1081] first, and reads the ring back on ring_dout three
+  // edges after each shift. read[1081 - i] is the value R[1081 - i] held
+  // before the pass.
+  task automatic ring_pass(ring_t image, output ring_t read);
+    int t0 = 0;
+    fork
+      begin
+        int t;
+        for (int i = RING_STAGES - 1; i >= 0; i--) begin
+          ring_cycle(image[i], 1'b1, t);
+          if (i == RING_STAGES - 1) t0 = t;
+        end
+        ring_idle(1);
+      end
+      begin
+        wait (t0 != 0);
+        for (int i = 0; i < RING_STAGES; i++) begin
+          wait (ring_edge == t0 + i + 2);
+          #(RING_PERIOD - SAMPLE_GUARD);
+          read[RING_STAGES - 1 - i] = ring_dout;
+        end
+      end
+    join
+    ring_idle(2);
+  endtask
+
+  function automatic int segment_first(int s);
+    return (s == 0) ? 0 : TOP_STAGES + SLICE_STAGES * (s - 1);
+  endfunction
+
+  function automatic int segment_last(int s);
+    return (s == 0) ? TOP_STAGES - 1 : TOP_STAGES + SLICE_STAGES * s - 1;
+  endfunction
+
+  function automatic string segment_name(int s);
+    if (s == 0) return "top";
+    return $sformatf("slice %0d", s - 1);
+  endfunction
+
+  // How many places segment s moved against the expected image: 0, one
+  // more (+1), one fewer (-1), or 9 when it matches neither.
+  function automatic int segment_offset(ring_t read, ring_t expected, int s);
+    int first = segment_first(s) + 1;
+    int last = segment_last(s) - 1;
+    bit same = 1;
+    bit more = 1;
+    bit fewer = 1;
+    for (int i = first; i <= last; i++) begin
+      same &= read[i] == expected[i];
+      more &= read[i] == expected[i - 1];
+      fewer &= read[i] == expected[i + 1];
+    end
+    same &= read[first - 1] == expected[first - 1] && read[last + 1] == expected[last + 1];
+    if (same) return 0;
+    if (more) return 1;
+    if (fewer) return -1;
+    return 9;
+  endfunction
+
+  // A run of shifts, one per edge, with the ring reset falling offset ns
+  // from ring edge edge_near. With r the first edge after the fall, shifts
+  // accepted up to r - 2 move every segment and later ones move none.
+  task automatic reset_in_shift_run(real offset, inout ring_t image);
+    int edge_near = ring_edge + 8;
+    real fall = ring_edge_time(edge_near) + offset;
+    int r = (offset < 0.0) ? edge_near : edge_near + 1;
+    ring_t read;
+    ring_t fresh;
+    int moved = 0;
+    int offsets [SEGMENTS];
+    bit aligned = 1;
+    string report = "";
+    string verdict;
+    fork
+      begin
+        int t = 0;
+        while (t < r + 1) begin
+          bit din = random_bit();
+          ring_cycle(din, 1'b1, t);
+          if (t <= r - 2) begin
+            image = {image[RING_STAGES-2:0], din};
+            moved++;
+          end
+        end
+        ring_idle(1);
+      end
+      begin
+        #(fall - $realtime);
+        rst_ring_n = 1'b0;
+        #(ring_edge_time(edge_near) + 110.0 - $realtime);
+        rst_ring_n = 1'b1;
+      end
+    join
+    ring_idle(6);
+
+    if (!spread_applied(fall)) begin
+      failures++;
+      $display("FAIL offset %0.1f ns: the late reset did not reach slice 3 alone (top %0.2f, slices %0.2f %0.2f %0.2f %0.2f ns)",
+               offset, top_fall, slice_fall[0], slice_fall[1], slice_fall[2], slice_fall[3]);
+    end
+
+    for (int i = 0; i < RING_STAGES; i++) fresh[i] = random_bit();
+    ring_pass(fresh, read);
+    for (int s = 0; s < SEGMENTS; s++) begin
+      offsets[s] = segment_offset(read, image, s);
+      if (offsets[s] != offsets[0]) aligned = 0;
+      report = {report, $sformatf(" %s %0d,", segment_name(s), offsets[s])};
+    end
+    if (!aligned) verdict = "misaligned";
+    else if (offsets[0] == 9) verdict = "no count of moves fits";
+    else verdict = "aligned";
+    if (read == image) begin
+      $display("PASS offset %0.1f ns: reset %0.2f ns before edge %0d, %0d shifts moved every segment",
+               offset, ring_edge_time(r) - fall, r, moved);
+    end else begin
+      failures++;
+      $display("FAIL offset %0.1f ns: reset %0.2f ns before edge %0d, where %0d shifts move every segment; places moved beyond that:%s (%s)",
+               offset, ring_edge_time(r) - fall, r, moved, report.substr(0, report.len() - 2), verdict);
+    end
+    image = fresh;
+  endtask
+
+  real offsets[7] = '{-1.9, -1.5, -1.0, -0.6, -0.2, 0.5, 1.0};
+
+  initial begin
+    ring_t image;
+    ring_t read;
+    void'($value$plusargs("late_ns=%f", late_ns));
+    void'($value$plusargs("seed=%d", seed));
+    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
+    $display("ring_spread_tb: slice 3 takes the ring reset %0.1f ns late", late_ns);
+
+    #100.0;
+    rst_pix_n = 1'b1;
+    rst_ring_n = 1'b1;
+    ring_idle(6);
+
+    for (int i = 0; i < RING_STAGES; i++) image[i] = random_bit();
+    ring_pass(image, read);
+    foreach (offsets[k]) reset_in_shift_run(offsets[k], image);
+
+    if (failures == 0) $display("ring_spread_tb: PASS");
+    else $display("ring_spread_tb: FAIL %0d of %0d offsets", failures, $size(offsets));
+    $finish;
+  end
+
+  initial begin
+    #2.0e6;
+    $display("ring_spread_tb: FAIL watchdog");
+    $finish;
+  end
+
+endmodule
diff --git a/tests/test_model.py b/tests/test_model.py
index 2d75049..244d293 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -668,6 +668,92 @@ class Loads(StreamBase):
         self.assertEqual(result.frames[0].config, self.config)
         self.assertTrue(result.frames[0].complete)
 
+    def bypass_config(self):
+        return m.Config(bypass=1, frame_height=HEIGHT, slices=self.config.slices)
+
+    def check_passed(self, result, beats):
+        passed = [(b.cycle + 2, b.data & 0xFFF, b.user, b.last) for b in beats]
+        self.assertEqual([tuple(b) for b in result.beats[:len(passed)]], passed)
+
+    def test_bypass_frame_passes_whole(self):
+        first = self.beats()
+        last = edge(WIDTH - 1, HEIGHT - 1)
+        frame = random_frame(61, top=400)
+        second = m.frame_beats(frame, last + 3 * WIDTH + 60)
+        result = m.run_stream(first + second, self.bypass_config(), loads=[(edge(5, 2), self.config)])
+        self.assertEqual([load.cycle for load in result.loads], [edge(WIDTH - 1, 2) + 2])
+        self.check_flags(result)
+        self.check_passed(result, first)
+        self.assertEqual(len(result.frames), 1)
+        self.assertEqual(result.frames[0].start, second[0].cycle)
+        self.assertEqual(result.frames[0].config, self.config)
+        self.assertTrue(result.frames[0].complete)
+        filtered = result.beats[len(first):]
+        self.check_lines(filtered, HEIGHT)
+        self.assertEqual([b.data for b in filtered], m.filter_frame(frame, self.config).flatten().tolist())
+
+    def test_beat_at_load_edge_passes(self):
+        # the request is seen on the edge of a line's first beat, after blanking
+        first = self.beats()
+        result = m.run_stream(first, self.bypass_config(), loads=[(edge(0, 3), self.config)])
+        self.assertEqual([load.cycle for load in result.loads], [edge(0, 3)])
+        self.check_passed(result, first)
+        self.assertEqual(len(result.beats), len(first))
+        self.assertEqual(result.frames, [])
+
+    def test_load_on_edge_after_tlast_waits(self):
+        first = self.beats()
+        result = m.run_stream(first, self.bypass_config(), loads=[(edge(WIDTH - 1, 1) + 1, self.config)])
+        self.assertEqual([load.cycle for load in result.loads], [edge(WIDTH - 1, 1) + 2])
+        self.check_passed(result, first)
+
+    def test_tuser_at_load_edge_starts_frame(self):
+        line = [m.InputBeat(START - 40 + x, x, 0, int(x == 9)) for x in range(10)]
+        result = m.run_stream(line + self.beats(), self.bypass_config(), loads=[(START, self.config)])
+        self.assertEqual([load.cycle for load in result.loads], [START])
+        self.check_passed(result, line)
+        self.assertEqual(len(result.beats), 10 + WIDTH * HEIGHT)
+        self.assertEqual(result.frames[0].start, START)
+        self.assertTrue(result.frames[0].complete)
+
+    def test_passing_ends_at_tuser(self):
+        # after the load nothing is checked: gaps, short lines and stray tlast pass
+        rng = random.Random(62)
+        loose = []
+        cycle = START - 400
+        while cycle < START - 20:
+            loose.append(m.InputBeat(cycle, rng.randint(0, 0xFFFF), 0, int(rng.random() < 0.1)))
+            cycle += rng.choice((1, 1, 1, 3))
+        loose[-1] = loose[-1]._replace(last=1)
+        request = loose[0].cycle - 5
+        result = m.run_stream(loose + self.beats(), self.bypass_config(), loads=[(request, self.config)])
+        self.assertEqual([load.cycle for load in result.loads], [request])
+        self.check_flags(result)
+        self.check_passed(result, loose)
+        self.assertEqual(len(result.beats), len(loose) + WIDTH * HEIGHT)
+        self.assertTrue(result.frames[0].complete)
+        self.assertEqual(result.frames[0].start, START)
+
+    def test_load_while_passing(self):
+        # a second load waits for the open line like a load in bypass, and
+        # the beats pass on up to tuser
+        other = random_config(63)
+        line = [m.InputBeat(START - 100 + x, x, 0, int(x % 20 == 19)) for x in range(40)]
+        loads = [(START - 110, self.config), (START - 95, other)]
+        result = m.run_stream(line + self.beats(), self.bypass_config(), loads=loads)
+        self.assertEqual([load.cycle for load in result.loads], [START - 110, START - 100 + 39 + 2])
+        self.check_passed(result, line)
+        self.assertEqual(result.frames[0].config, other)
+        self.assertEqual(len(result.beats), 40 + WIDTH * HEIGHT)
+
+    def test_filtering_load_keeps_dropping(self):
+        other = random_config(64)
+        idle = [m.InputBeat(START - 40 + n, n, 0, int(n % 4 == 3)) for n in range(12)]
+        result = self.run_stream(idle + self.beats(), loads=[(START - 50, other)])
+        self.assertEqual([load.cycle for load in result.loads], [START - 50])
+        self.assertEqual(len(result.beats), WIDTH * HEIGHT)
+        self.assertEqual(result.frames[0].config, other)
+
     def test_filtering_to_bypass(self):
         bypass = m.Config(bypass=1, frame_height=HEIGHT, slices=self.config.slices)
         last = edge(WIDTH - 1, HEIGHT - 1)
