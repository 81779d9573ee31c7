--- a/tb/drz_model.sv
+++ b/tb/drz_model.sv
@@ -3,8 +3,8 @@
 
   localparam int BANDS = 4;
   localparam int TILE_WIDTH = 64;
-  localparam int TILE_HEIGHT = 32;
-  localparam int QUADS = 512;
+  localparam int TILE_HEIGHT = 64;
+  localparam int QUADS = 1024;
   localparam int FRACTION = 10;
   localparam longint VALUE_MAX = 64'd4194303;
   localparam longint WEIGHT_MAX = 64'd1023;
@@ -12,13 +12,13 @@
   localparam int HEADER_BEATS = 7;
 
   // Stream timing in clk edges. rst_n is released between edges, so the
-  // clear sweep may end one edge later than its 530 cycles. TILE_COUNT
+  // clear sweep may end one edge later than its 1,042 cycles. TILE_COUNT
   // counts inside the core, near the last drain read.
   localparam int FIRST_BEAT_DELAY = 19;
-  localparam int FLUSH_CYCLES = 512;
-  localparam int CLEAR_LEAST = 512;
-  localparam int CLEAR_MOST = 531;
-  localparam int TILE_COUNT_DELAY = 519;
+  localparam int FLUSH_CYCLES = 1024;
+  localparam int CLEAR_LEAST = 1024;
+  localparam int CLEAR_MOST = 1043;
+  localparam int TILE_COUNT_DELAY = 1031;
 
   // Ring
   localparam logic [7:0] NODE_ADDRESS = 8'h3A;
@@ -36,9 +36,9 @@
   localparam int REG_FRAME_COUNT = 6;
   localparam int REG_ABORT_COUNT = 7;
   localparam int REGISTERS = 8;
-  localparam logic [31:0] ID_VALUE = 32'h445A_0003;
+  localparam logic [31:0] ID_VALUE = 32'h445A_0104;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
-  localparam logic [31:0] FRAME_SIZE_RESET = 32'h0000_1222;
+  localparam logic [31:0] FRAME_SIZE_RESET = 32'h0000_2222;
   localparam logic [31:0] FRAMES_RESET = 32'h0000_0010;
 
   // The registers see stream events a few cycles after the ports do, so a
@@ -270,6 +270,7 @@
     longint cycle;
     realtime now;
     int clear_cycles;
+    int clear_lengths [$];
     int flush_left;
 
     // Step search
@@ -723,16 +724,17 @@
         CORE_CLEARING: begin
           care = 0;
           if (ready === 1'b1) begin
-            // Interpretation: the clear sweep covers 512 addresses, one a cycle,
-            // with s_axis_tready low, as the drain and the abort do.
+            // Interpretation: the clear sweep covers 1,024 addresses, one a
+            // cycle, with s_axis_tready low, as the drain and the abort do.
             if (clear_cycles < CLEAR_LEAST)
-              message = $sformatf("s_axis_tready rose %0d cycles after rst_n was released, before a 512-cycle clear sweep could end",
+              message = $sformatf("s_axis_tready rose %0d cycles after rst_n was released, before a 1,024-cycle clear sweep could end",
                                   clear_cycles);
+            clear_lengths.push_back(clear_cycles);
             state = CORE_SEARCH;
           end else if (ready !== 1'b0) begin
             message = "s_axis_tready is unknown during the clear sweep";
           end else if (clear_cycles > CLEAR_MOST) begin
-            message = $sformatf("s_axis_tready still low %0d cycles after rst_n was released (at most 530)", clear_cycles);
+            message = $sformatf("s_axis_tready still low %0d cycles after rst_n was released (at most 1,042)", clear_cycles);
             state = CORE_SEARCH;
             care = 0;
           end
--- a/tb/drz_tb.sv
+++ b/tb/drz_tb.sv
@@ -73,6 +73,8 @@
   logic          ready_seen;
   int            gap_used;
   bit            junk_idle;
+  bit            stall_junk;
+  int            junk_offered;
 
   // Core reset requests
   bit            core_reset_pending;
@@ -231,6 +233,17 @@
       s_axis_tuser = 1'b0;
       s_axis_tlast = 1'b0;
     end
+
+    // Badly framed beats while s_axis_tready is low. The real beat waits,
+    // and none of these may be taken.
+    if (stall_junk && ready_seen !== 1'b1) begin
+      bits = noise.next();
+      s_axis_tvalid = 1'b1;
+      s_axis_tdata = {noise.next(), noise.next()};
+      s_axis_tuser = bits[0];
+      s_axis_tlast = bits[1];
+      junk_offered++;
+    end
   endtask
 
   // Ring side, once per clk_ring cycle
@@ -380,6 +393,33 @@
     fail($sformatf("write of register %0d refused four times", address));
   endtask
 
+  // Accesses of every kind until the drain or clear under way ends
+  task automatic ring_while(core_state_e state, string what, int least);
+    bit done;
+    logic [31:0] value;
+    int count;
+    int served;
+    longint sweep_end;
+    count = 0;
+    served = 0;
+    sweep_end = model.cycle + (state == CORE_FLUSH ? model.flush_left : CLEAR_LEAST - model.clear_cycles);
+    while (model.state == state && model.cycle < sweep_end) begin
+      case (count % 6)
+        0:       ring_access(0, REG_ID, 0, done, value);
+        1:       ring_access(1, REG_STATUS, 32'h0000_00F1, done, value);
+        2:       ring_access(0, REG_TILE_COUNT, 0, done, value);
+        3:       ring_access(1, REG_FRAMES, model.frames, done, value);
+        4:       ring_access(0, REG_ABORT_COUNT, 0, done, value);
+        default: ring_access(0, REG_FRAME_SIZE, 0, done, value);
+      endcase
+      count++;
+      served += done;
+    end
+    $display("%s: %0d ring accesses in %s, %0d done", test_name, count, what, served);
+    if (served < least)
+      fail($sformatf("%0d ring accesses done in %s, expected %0d or more", served, what, least));
+  endtask
+
   task automatic configure(int width, int height, int frames);
     ring_write(REG_FRAME_SIZE, {16'b0, height[7:0], width[7:0]});
     ring_write(REG_FRAMES, frames);
@@ -427,6 +467,26 @@
     wait_core(2);
   endtask
 
+  // Stimulus check: holes and filled cells in both halves of a drain
+  task automatic check_holes(string what);
+    int holes [2];
+    int filled [2];
+    holes = '{0, 0};
+    filled = '{0, 0};
+    while (!(model.state == CORE_FLUSH && model.pending.size() == QUADS))
+      @(negedge clk);
+    foreach (model.pending[k])
+      for (int n = 0; n < 16; n++)
+        if (model.pending[k].user[n])
+          holes[k / (QUADS / 2)]++;
+        else
+          filled[k / (QUADS / 2)]++;
+    $display("%s: %s: %0d holes and %0d filled cells in beats 0 to %0d, %0d and %0d in the rest", test_name, what,
+             holes[0], filled[0], QUADS / 2 - 1, holes[1], filled[1]);
+    if (holes[0] == 0 || holes[1] == 0 || filled[0] == 0 || filled[1] == 0)
+      fail($sformatf("stimulus: %s leaves a half of the drain without holes or without filled cells", what));
+  endtask
+
   task automatic wait_tile(int number);
     while (!(model.tile_number >= number && model.state == CORE_TILE))
       @(negedge clk);
@@ -457,14 +517,14 @@
   function automatic drz_frame workload_frame(bit tile_start, bit on_grid);
     drz_frame frame;
     int weight;
-    frame = new(34, 18);
+    frame = new(34, 34);
     frame.tile_start = tile_start;
     for (int b = 0; b < BANDS; b++) begin
       weight = rng.range(32, 63);
       if (on_grid)
         frame.place(b, -2.0 + rng.range(0, 1), -2.0 + rng.range(0, 1), 2.0, 0.0, 0.0, 2.0, weight);
       else
-        frame.place_rotated(b, 31.5 + rng.uniform(-1.5, 1.5), 15.5 + rng.uniform(-1.5, 1.5), rng.uniform(1.9, 2.1),
+        frame.place_rotated(b, 31.5 + rng.uniform(-1.5, 1.5), 31.5 + rng.uniform(-1.5, 1.5), rng.uniform(1.9, 2.1),
                             rng.uniform(-6.0, 6.0), weight);
     end
     frame.fill_all(rng, 2048, 4095, 2);
@@ -480,7 +540,7 @@
     frame.tile_start = tile_start;
     for (int b = 0; b < BANDS; b++) begin
       scale = rng.uniform(scale_low, scale_high);
-      frame.place_rotated(b, rng.uniform(4.0, 60.0), rng.uniform(2.0, 30.0), scale, rng.uniform(-turn, turn),
+      frame.place_rotated(b, rng.uniform(4.0, 60.0), rng.uniform(2.0, 62.0), scale, rng.uniform(-turn, turn),
                           rng.range(0, 63));
     end
     frame.fill_all(rng, 0, 4095, bad_percent);
@@ -525,7 +585,7 @@
 
     wait_drained();
     period = model.tile_first_cycle[tiles - 1] - model.tile_first_cycle[tiles - 2];
-    expected = 16 * (HEADER_BEATS + 34 * 18) + FLUSH_CYCLES;
+    expected = 16 * (HEADER_BEATS + 34 * 34) + FLUSH_CYCLES;
     $display("FIGURE tile_cycles %0d", period);
     for (int t = 1; t < tiles; t++)
       if (model.tile_first_cycle[t] - model.tile_first_cycle[t - 1] != expected)
@@ -657,8 +717,52 @@
     stage_tile(6, 4, 2);
     release_staged(0, 0);
     wait_drained();
-    if (model.tiles_drained != 9)
-      fail($sformatf("%0d tiles drained, expected 9", model.tiles_drained));
+
+    // The same meeting of two tiles in rows 56 to 63
+    frame = random_frame(6, 4, 1, 1.5, 2.5, 180.0, 0);
+    stage_frame(frame);
+    frame = fixed_frame(6, 4, 0);
+    for (int b = 0; b < BANDS; b++)
+      frame.place(b, 62.3 + 0.1 * b, 62.6, -2.0, 0.0, 0.0, -2.0, 63);
+    stage_frame(frame);
+    frame = fixed_frame(6, 4, 1);
+    for (int b = 0; b < BANDS; b++)
+      frame.place(b, 52.3 + 0.1 * b, 56.6, 2.0, 0.0, 0.0, 2.0, 63);
+    stage_frame(frame);
+    stage_frame(random_frame(6, 4, 0, 1.5, 2.5, 180.0, 0));
+    release_staged(0, 0);
+    wait_drained();
+
+    // A tile whose first and last frames land on cells in rows 32 to 63
+    // and whose middle frames land 32 rows lower, then the reverse. Each
+    // cell must keep its own sum from the first frame to the last.
+    configure(6, 4, 4);
+    for (int half = 0; half < 2; half++)
+      for (int f = 0; f < 4; f++) begin
+        bit high;
+        high = (f == 0 || f == 3) == (half == 0);
+        frame = fixed_frame(6, 4, f == 0);
+        for (int b = 0; b < BANDS; b++)
+          frame.place(b, 2.3 + 14.0 * b + 0.05 * f, (high ? 40.6 : 8.6) + 2.0 * b + 0.05 * f, 2.0, 0.0, 0.0, 2.0, 63);
+        stage_frame(frame);
+      end
+    release_staged(0, 0);
+    wait_drained();
+
+    // Drops on bank addresses that differ in the highest bit alone, one op
+    // apart with nine columns and two ops apart with ten: from the end of
+    // one row to the start of the next, the drop moves up 32 cells
+    for (int width = 9; width <= 10; width++) begin
+      configure(width, 6, 1);
+      frame = fixed_frame(width, 6, 1);
+      for (int b = 0; b < BANDS; b++)
+        frame.place(b, 6.5 + 14.0 * b, 38.5, 0.0, -3.5, 0.0, 3.99, 63);
+      stage_frame(frame);
+      release_staged(0, 0);
+      wait_drained();
+    end
+    if (model.tiles_drained != 15)
+      fail($sformatf("%0d tiles drained, expected 15", model.tiles_drained));
   endtask
 
   // Clipping, scales far from 2, bad pixels and saturation of both sums
@@ -674,14 +778,14 @@
       frame.place(0, -3.7 - f, 10.2, 1.0, 0.0, 0.0, 1.0, 63);
       frame.place(1, 59.6 + f, 12.4, 1.0, 0.0, 0.0, 1.0, 63);
       frame.place(2, 20.3, -2.3 - f, 1.0, 0.0, 0.0, 1.0, 63);
-      frame.place(3, 40.8, 28.9 + f, 1.0, 0.0, 0.0, 1.0, 63);
+      frame.place(3, 40.8, 60.9 + f, 1.0, 0.0, 0.0, 1.0, 63);
       stage_frame(frame);
     end
     for (int f = 0; f < 3; f++) begin
       frame = fixed_frame(8, 6, f == 0);
       frame.place(0, -1.5, -1.5, 1.3, 0.2, -0.2, 1.3, 63);
-      frame.place(1, 62.4, 30.7, -1.1, 0.0, 0.0, -1.1, 63);
-      frame.place(2, -9.9, 29.5, 1.7, -0.3, 0.3, 1.7, 63);
+      frame.place(1, 62.4, 62.7, -1.1, 0.0, 0.0, -1.1, 63);
+      frame.place(2, -9.9, 61.5, 1.7, -0.3, 0.3, 1.7, 63);
       frame.place(3, 70.2, -3.1, -1.6, 0.5, -0.5, -1.6, 63);
       stage_frame(frame);
     end
@@ -710,6 +814,46 @@
     wait_drained();
     ring_read(REG_STATUS, value);
 
+    // Rows 31 and 32, where release 1.3 clipped, and rows 62 to 64. Each
+    // row of a frame steps half a cell up, so the footprints straddle the
+    // rows from both sides, and one band lands exactly on row 63 and 64.
+    configure(16, 3, 2);
+    for (int f = 0; f < 2; f++) begin
+      frame = fixed_frame(16, 3, f == 0);
+      frame.place(0, 0.3 + f, 30.6, 4.0, 0.0, 0.0, 0.5, 63);
+      frame.place(1, 1.1 + f, 31.3 + 0.25 * f, 4.0, 0.0, 0.0, 0.5, 50);
+      frame.place(2, 2.7 + f, 62.2 + 0.25 * f, 4.0, 0.0, 0.0, 0.5, 63);
+      frame.place(3, 3.0 - f, 63.0, 4.0, 0.0, 0.0, 0.5, 63);
+      stage_frame(frame);
+    end
+    release_staged(0, 0);
+    wait_drained();
+
+    // Every cell of the tile in one drain, with holes all over it: one drop
+    // on each cell and a quarter of the pixels bad, then drops on the odd
+    // cells alone, with some pixels of value 0
+    configure(64, 64, 1);
+    frame = fixed_frame(64, 64, 1);
+    for (int b = 0; b < BANDS; b++)
+      frame.place(b, 0.0, 0.0, 1.0, 0.0, 0.0, 1.0, 63 - b);
+    frame.fill_all(rng, 0, 4095, 25);
+    stage_frame(frame);
+    release_staged(0, 0);
+    check_holes("one drop on each cell, a quarter bad");
+    wait_drained();
+    configure(32, 32, 1);
+    frame = fixed_frame(32, 32, 1);
+    for (int b = 0; b < BANDS; b++)
+      frame.place(b, 1.0, 1.0, 2.0, 0.0, 0.0, 2.0, 63);
+    frame.fill_all(rng, 0, 4095, 10);
+    for (int i = 0; i < 32 * 32; i += 37)
+      frame.pixel[i][11:0] = 12'd0;
+    stage_frame(frame);
+    release_staged(0, 0);
+    check_holes("drops on the odd cells alone");
+    wait_drained();
+    configure(8, 6, 3);
+
     // Saturation: band 0 fills both sums, band 1 only the weight sum
     for (int f = 0; f < 3; f++) begin
       frame = fixed_frame(8, 6, f == 0);
@@ -783,12 +927,25 @@
   task automatic test_framing();
     int base;
     int frame_beats;
+    drz_frame frame;
     logic [31:0] value;
+    stall_junk = 1;
     power_up();
     configure(5, 3, 3);
     frame_beats = HEADER_BEATS + 15;
     junk_idle = 1;
 
+    // Badly framed beats are offered in every cycle with s_axis_tready low,
+    // from the reset clear on: none is taken and nothing is flagged
+    stage_tile(5, 3, 3);
+    release_staged(0, 0);
+    wait_drained();
+    ring_expect(REG_STATUS, 32'h0000_0000, "STATUS after beats offered in the reset clear and the drain");
+    ring_expect(REG_ABORT_COUNT, 0, "ABORT_COUNT after beats offered in the reset clear and the drain");
+    if (junk_offered < CLEAR_LEAST + FLUSH_CYCLES)
+      fail($sformatf("stimulus: %0d beats offered with s_axis_tready low, expected %0d or more", junk_offered,
+                     CLEAR_LEAST + FLUSH_CYCLES));
+
     stage_tile(5, 3, 3);
 
     // tuser early: on a pixel of frame 1
@@ -870,6 +1027,25 @@
     release_staged(10, 2);
     wait_drained();
 
+    // A break in a tile's last frame after its drops have reached rows 32
+    // to 63. The clear after the abort must cover every cell, so the next
+    // tile on the same cells sees none of it.
+    configure(8, 8, 3);
+    for (int t = 0; t < 2; t++) begin
+      base = staged.size();
+      for (int f = 0; f < 3; f++) begin
+        frame = fixed_frame(8, 8, f == 0);
+        for (int b = 0; b < BANDS; b++)
+          frame.place(b, 1.3 + 0.2 * b, 1.7 + 0.1 * f, 8.0, 0.0, 0.0, 8.0, 63);
+        stage_frame(frame);
+      end
+      if (t == 0)
+        staged[base + 2 * (HEADER_BEATS + 64) + HEADER_BEATS + 50].user = 1;
+    end
+    release_staged(0, 0);
+    wait_drained();
+    ring_expect(REG_ABORT_COUNT, model.abort_count, "ABORT_COUNT after a break in the last frame");
+
     // A configuration write in mid-tile takes effect when the tile aborts
     configure(8, 8, 3);
     ring_write(REG_STATUS, 32'h0000_0001);
@@ -886,6 +1062,7 @@
     release_staged(0, 0);
     wait_drained();
     ring_expect(REG_STATUS, 32'h0000_0001, "framing error of the aborted tile");
+    ring_expect(REG_ABORT_COUNT, model.abort_count, "ABORT_COUNT after every break, with beats offered in the clears");
     // A header gathered in step search can take its seventh beat from a
     // pixel whose ignored bit 15 is set, and start a tile that aborts later
     if (model.tiles_aborted < 10)
@@ -898,6 +1075,8 @@
     drz_ring_record record;
     logic [31:0] value;
     bit done;
+    int base;
+    int drained;
     power_up();
 
     // Reset values
@@ -1097,6 +1276,41 @@
     wait_drained();
     ring_read(REG_TILE_COUNT, value);
     ring_read(REG_FRAME_COUNT, value);
+
+    // Accesses through the drain, the clear after an abort and the clear
+    // after rst_n, with badly framed beats offered meanwhile. The size
+    // written in the drain applies to the next tile at once.
+    stall_junk = 1;
+    drained = model.tiles_drained;
+    configure(6, 5, 1);
+    stage_tile(6, 5, 1);
+    stage_tile(4, 3, 1);
+    release_staged(0, 0);
+    while (model.state != CORE_FLUSH)
+      @(negedge clk);
+    ring_write(REG_FRAME_SIZE, 32'h0000_0304);
+    ring_while(CORE_FLUSH, "the drain", 8);
+    wait_drained();
+    if (model.tiles_drained != drained + 2)
+      fail($sformatf("%0d tiles drained, expected 2", model.tiles_drained - drained));
+
+    configure(6, 5, 2);
+    base = staged.size();
+    stage_tile(6, 5, 2);
+    staged[base + 2 * HEADER_BEATS + 30 + 3].user = 1;
+    release_staged(0, 0);
+    while (model.state != CORE_FLUSH)
+      @(negedge clk);
+    ring_while(CORE_FLUSH, "the clear after an abort", 8);
+    wait_drained();
+
+    core_reset($realtime, 0.0);
+    while (!rst_n)
+      @(negedge clk);
+    ring_while(CORE_CLEARING, "the clear after rst_n", 8);
+    ring_expect(REG_ID, ID_VALUE, "ID after rst_n");
+    ring_expect(REG_FRAME_SIZE, FRAME_SIZE_RESET, "FRAME_SIZE after rst_n");
+    ring_expect(REG_ABORT_COUNT, 0, "ABORT_COUNT after rst_n");
   endtask
 
   // Each reset alone, together, at least length, in mid-traffic
@@ -1227,6 +1441,7 @@
     while (!rst_n)
       @(negedge clk);
     wait_ring(12);
+    ring_expect(REG_ID, ID_VALUE, "ID after both resets");
     ring_expect(REG_FRAME_SIZE, FRAME_SIZE_RESET, "FRAME_SIZE after both resets");
     ring_write_until_done(REG_FRAME_SIZE, 32'h0406);
     ring_write_until_done(REG_FRAMES, 4);
@@ -1251,6 +1466,13 @@
     ring_expect(REG_TILE_COUNT, 1, "TILE_COUNT after the last reset");
     if (core_resets != 4 || ring_resets != 7)
       fail($sformatf("%0d core resets and %0d ring resets, expected 4 and 7", core_resets, ring_resets));
+
+    // The model checks each clear against its bounds. Every reset, the one
+    // at power-up included, must have run its clear to the end.
+    $display("resets: s_axis_tready rose %0d to %0d cycles after rst_n in %0d clears", model.clear_lengths.min()[0],
+             model.clear_lengths.max()[0], model.clear_lengths.size());
+    if (model.clear_lengths.size() != core_resets + 1)
+      fail($sformatf("%0d clears seen to end after %0d resets", model.clear_lengths.size(), core_resets + 1));
   endtask
 
   // rst_n pulses of one to three ring periods at each ring cycle of an access
@@ -1371,7 +1593,7 @@
     bit done;
     logic [31:0] value;
     power_up();
-    ring_expect(REG_ID, ID_VALUE, "ID of release 1.3");
+    ring_expect(REG_ID, ID_VALUE, "ID of the 64-row tile");
     check_aborts(0, "ABORT_COUNT after power-up");
     configure(4, 3, 3);
     junk_idle = 1;
@@ -1556,8 +1778,8 @@
     ring_expect(REG_TILE_COUNT, 0, "TILE_COUNT after aborts only");
   endtask
 
-  // ABORT_COUNT through 0xFFFF at the ports. An abort takes about 520
-  // cycles, so the run takes about 34 million and is left out of the
+  // ABORT_COUNT through 0xFFFF at the ports. An abort takes about 1,036
+  // cycles, so the run takes about 68 million and is left out of the
   // sign-off's run list. The register file's own bench tests the limit in
   // every unit run.
   task automatic test_abort_limit();
@@ -1659,6 +1881,8 @@
     ready_seen = 1'b0;
     gap_used = 0;
     junk_idle = 0;
+    stall_junk = 0;
+    junk_offered = 0;
     core_reset_pending = 0;
     core_reset_at = 0.0;
     core_reset_ns = 60.0;
@@ -1701,8 +1925,8 @@
     model.reset_assert(0.0);
     ring.reset_assert();
 
-    limit_us = test_name == "workload" ? 400.0 : test_name == "aborts" ? 2100.0 : test_name == "abort_limit" ? 400000.0
-             : 300.0;
+    limit_us = test_name == "workload" ? 600.0 : test_name == "aborts" ? 4200.0 : test_name == "abort_limit" ? 700000.0
+             : 600.0;
     fork
       begin
         #(limit_us * 1000.0);
