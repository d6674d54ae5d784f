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
index 26c90ae..08c0d56 100644
--- a/tb/nlm_top_tb.sv
+++ b/tb/nlm_top_tb.sv
@@ -336,8 +336,9 @@ module nlm_top_tb;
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
@@ -371,8 +372,9 @@ module nlm_top_tb;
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
@@ -382,7 +384,7 @@ module nlm_top_tb;
       end
     end
     if (!rst_ring_n) begin
-      if (!ring_busy && s >= ring_judge_sample) fail("ring_busy low while rst_ring_n is low");
+      if (!ring_busy && s >= ring_judge_sample && !reset_starts) fail("ring_busy low while rst_ring_n is low");
       ring_in_reset = 1;
       ring_reset_sample = s;
     end else if (ring_in_reset) begin
@@ -1342,19 +1344,19 @@ module nlm_top_tb;
     drain();
   endtask
 
-  // settles the race outcomes of a reset during a commit by one beat: a
-  // beat with tlast and without tuser passes in bypass and is dropped while
-  // filtering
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
@@ -1444,7 +1446,10 @@ module nlm_top_tb;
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
