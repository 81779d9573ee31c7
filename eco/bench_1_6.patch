--- a/tb/drz_model.sv
+++ b/tb/drz_model.sv
@@ -35,12 +35,26 @@
   localparam int REG_TILE_COUNT = 5;
   localparam int REG_FRAME_COUNT = 6;
   localparam int REG_ABORT_COUNT = 7;
-  localparam int REGISTERS = 8;
-  localparam logic [31:0] ID_VALUE = 32'h445A_0104;
+  localparam int REG_MBIST_CONTROL = 8;
+  localparam int REG_MBIST_STATUS = 9;
+  localparam int REGISTERS = 10;
+  localparam logic [31:0] ID_VALUE = 32'h445A_0106;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
   localparam logic [31:0] FRAME_SIZE_RESET = 32'h0000_2222;
   localparam logic [31:0] FRAMES_RESET = 32'h0000_0010;
 
+  // Memory self-test. A run begins on the first edge on which the core is
+  // idle (no sweep, and the last drained beat gone from the east pins) or on
+  // the next, and done rises 21,512 edges after it begins: two backgrounds
+  // of 10,240 test cycles, 1,032 edges of enables, compares and the closing
+  // clear of 1,024 addresses. s_axis_tready rises with done or on the next
+  // edge, when a run ends with CONTROL[0] set. The map may show from the
+  // closing clear sweep on, MBIST_MAP_LEAD edges before done at the earliest.
+  localparam int MBIST_RUN_CYCLES = 21512;
+  localparam int MBIST_RUN_LEAST = MBIST_RUN_CYCLES;
+  localparam int MBIST_RUN_MOST = MBIST_RUN_CYCLES + 2;
+  localparam int MBIST_MAP_LEAD = 1052;
+
   // The registers see stream events a few cycles after the ports do, so a
   // read accepts the value held this long (ns) either side of such an event.
   localparam realtime EVENT_SLACK = 300.0;
@@ -318,6 +332,34 @@
     logic [15:0] frame_count;
     logic [15:0] abort_count;
     longint tile_count_due [$];
+
+    // Memory self-test: the register, the run as far as the ports show it,
+    // and the map that the planted fault must give
+    bit mbist_busy;
+    bit mbist_done;
+    bit mbist_fail;
+    bit mbist_refused;
+    logic [15:0] mbist_map;
+    logic [15:0] mbist_expected_map;
+    bit mbist_waiting;
+    bit mbist_begun;
+    longint mbist_taken_low;
+    longint mbist_taken_high;
+    longint mbist_begin_low;
+    longint mbist_begin_high;
+    longint mbist_done_low;
+    longint mbist_done_high;
+    longint mbist_done_cycle;
+    bit mbist_done_seen;
+    realtime mbist_window_from;
+    realtime mbist_map_from;
+    realtime mbist_window_to;
+    longint idle_low;
+    longint idle_high;
+    realtime tile_change_time;
+    int mbist_runs;
+    int mbist_refusals;
+    realtime edge_time [longint];
     drz_register_history history [REGISTERS];
     bit alternative_valid [REGISTERS];
     logic [31:0] alternative [REGISTERS];
@@ -363,6 +405,12 @@
       tiles_aborted = 0;
       pixels_taken = 0;
       overflow_events = 0;
+      mbist_expected_map = '0;
+      mbist_runs = 0;
+      mbist_refusals = 0;
+      idle_low = 0;
+      idle_high = 0;
+      tile_change_time = -NEVER;
       clear_banks();
       reset_registers();
     endfunction
@@ -395,6 +443,17 @@
       frame_count = '0;
       abort_count = '0;
       tile_count_due.delete();
+      mbist_busy = 0;
+      mbist_done = 0;
+      mbist_fail = 0;
+      mbist_refused = 0;
+      mbist_map = '0;
+      mbist_waiting = 0;
+      mbist_begun = 0;
+      mbist_done_seen = 0;
+      mbist_window_from = NEVER;
+      mbist_window_to = -NEVER;
+      mbist_map_from = NEVER;
       for (int r = 0; r < REGISTERS; r++)
         alternative_valid[r] = 0;
     endfunction
@@ -413,6 +472,7 @@
         REG_TILE_COUNT:  return {16'b0, tile_count};
         REG_FRAME_COUNT: return {16'b0, frame_count};
         REG_ABORT_COUNT: return {16'b0, abort_count};
+        REG_MBIST_STATUS: return {12'b0, mbist_map, mbist_refused, mbist_fail, mbist_done, mbist_busy};
         default:         return '0;
       endcase
     endfunction
@@ -491,9 +551,100 @@
         void'(pending.pop_front());
       end
 
+      edge_time[cycle] = stamp;
+      if (edge_time.exists(cycle - 4096))
+        edge_time.delete(cycle - 4096);
+      mbist_clock();
       note_registers(stamp, EVENT_SLACK);
     endfunction
 
+    // The last edge at or before a time
+    function longint cycle_at(realtime stamp);
+      for (longint c = cycle; c > cycle - 4096 && edge_time.exists(c); c--)
+        if (edge_time[c] <= stamp)
+          return c;
+      return cycle - 4096;
+    endfunction
+
+    // Memory self-test. The core is idle from the first edge with no sweep
+    // running and no drained beat left to show; after rst_n that edge is
+    // known only within the clear sweep's 19-cycle spread. A taken start
+    // waits for it, and done rises a fixed time after the run begins.
+    function void mbist_clock();
+      if (state == CORE_FLUSH || state == CORE_TILE || pending.size() > 0 || expect_valid) begin
+        idle_low = cycle + 1;
+        idle_high = cycle + 1;
+      end else if (state == CORE_CLEARING) begin
+        idle_low = cycle - clear_cycles + CLEAR_LEAST;
+        idle_high = cycle - clear_cycles + CLEAR_MOST;
+      end
+
+      if (mbist_waiting && state == CORE_SEARCH && pending.size() == 0 && !expect_valid) begin
+        mbist_waiting = 0;
+        mbist_begun = 1;
+        mbist_begin_low = mbist_taken_low > idle_low ? mbist_taken_low : idle_low;
+        mbist_begin_high = mbist_taken_high > idle_high ? mbist_taken_high : idle_high;
+        mbist_done_low = mbist_begin_low + MBIST_RUN_LEAST;
+        mbist_done_high = mbist_begin_high + MBIST_RUN_MOST;
+      end
+
+      if (mbist_begun && cycle == mbist_done_low - MBIST_MAP_LEAD)
+        mbist_map_from = now;
+      if (mbist_begun && cycle == mbist_done_low)
+        mbist_window_from = now;
+      if (mbist_begun && cycle > mbist_done_high)
+        mbist_finish();
+    endfunction
+
+    function void mbist_take(realtime request);
+      mbist_busy = 1;
+      mbist_done = 0;
+      mbist_fail = 0;
+      mbist_map = '0;
+      mbist_waiting = 1;
+      mbist_begun = 0;
+      mbist_done_seen = 0;
+      mbist_taken_low = cycle_at(request) + 1;
+      mbist_taken_high = cycle;
+      mbist_window_from = NEVER;
+      mbist_window_to = NEVER;
+      mbist_map_from = NEVER;
+      mbist_runs++;
+      mbist_expected_map = planted_map(mbist_runs);
+    endfunction
+
+    // The map bit of the fault that the SRAM model plants, in the runs
+    // +sram_fault_first_run to +sram_fault_last_run (counted from 1)
+    static function logic [15:0] planted_map(int run);
+      string kind;
+      int bank;
+      int first;
+      int last;
+      if (!$value$plusargs("sram_fault=%s", kind))
+        return '0;
+      if (!$value$plusargs("sram_fault_bank=%d", bank))
+        bank = 0;
+      if (!$value$plusargs("sram_fault_first_run=%d", first))
+        first = 1;
+      if (!$value$plusargs("sram_fault_last_run=%d", last))
+        last = 1000000;
+      return run >= first && run <= last ? 16'(1) << bank : '0;
+    endfunction
+
+    // Done, with the banks cleared and the planted fault's map
+    function void mbist_finish();
+      mbist_busy = 0;
+      mbist_done = 1;
+      mbist_begun = 0;
+      mbist_map = mbist_expected_map;
+      mbist_fail = mbist_expected_map != 0;
+      mbist_done_cycle = cycle;
+      mbist_window_to = now;
+      idle_low = cycle;
+      idle_high = cycle;
+      clear_banks();
+    endfunction
+
     function void take(logic [63:0] data, bit user, bit last);
       case (state)
         CORE_SEARCH: search(data, user);
@@ -529,6 +680,7 @@
       pixel_index = 0;
       tile_number++;
       tile_start_time = now;
+      tile_change_time = now;
       tile_first_cycle.push_back(header_first_cycle);
       state = CORE_TILE;
     endfunction
@@ -697,6 +849,7 @@
     endfunction
 
     function void finish_tile();
+      tile_change_time = now;
       state = CORE_FLUSH;
       flush_left = FLUSH_CYCLES;
       if (staged_control)
@@ -723,7 +876,15 @@
       case (state)
         CORE_CLEARING: begin
           care = 0;
-          if (ready === 1'b1) begin
+          if (!enable || mbist_busy) begin
+            // Disabled, or a self-test waits for the sweep: s_axis_tready
+            // stays low, and the sweep's end is not seen
+            if (ready !== 1'b0)
+              message = $sformatf("s_axis_tready is %b in the clear sweep with CONTROL[0] low or a self-test started",
+                                  ready);
+            else if (clear_cycles > CLEAR_MOST)
+              state = CORE_SEARCH;
+          end else if (ready === 1'b1) begin
             // Interpretation: the clear sweep covers 1,024 addresses, one a
             // cycle, with s_axis_tready low, as the drain and the abort do.
             if (clear_cycles < CLEAR_LEAST)
@@ -742,6 +903,20 @@
         CORE_SEARCH: begin
           want_ready = enable;
           care = !control_open;
+          // During a self-test s_axis_tready is low. With CONTROL[0] set its
+          // rise marks the end of the run.
+          if (mbist_busy) begin
+            want_ready = 0;
+            if (mbist_begun && cycle >= mbist_done_low && enable && !control_open) begin
+              care = 0;
+              if (ready === 1'b1) begin
+                mbist_done_seen = 1;
+                mbist_finish();
+              end else if (ready !== 1'b0) begin
+                message = "s_axis_tready is unknown at the end of a self-test";
+              end
+            end
+          end
         end
         CORE_TILE:  want_ready = 1;
         CORE_FLUSH: want_ready = 0;
@@ -827,6 +1002,21 @@
               overflow[b] = 0;
             end
         end
+        REG_MBIST_CONTROL:
+          if (data[0]) begin
+            if (tile_change_time >= request - EVENT_SLACK)
+              fault.push_back($sformatf("stimulus: a self-test start between %0.1f and %0.1f ns met the start or end of a tile",
+                                        request, reply));
+            if (control[0] || state == CORE_TILE || mbist_busy) begin
+              mbist_refused = 1;
+              mbist_refusals++;
+            end else begin
+              mbist_take(request);
+            end
+          end
+        REG_MBIST_STATUS:
+          if (data[3])
+            mbist_refused = 0;
         default: ;
       endcase
     endfunction
@@ -853,9 +1043,16 @@
       logic [31:0] saved_frames;
       bit saved_framing;
       logic [3:0] saved_overflow;
+      bit saved_refused;
       if (address >= REGISTERS || address == REG_ID || address == REG_TILE_COUNT || address == REG_FRAME_COUNT
           || address == REG_ABORT_COUNT)
         return;
+      if (address == REG_MBIST_CONTROL) begin
+        if (data[0])
+          fault.push_back("stimulus: rst_ring_n cut a self-test start, which may or may not have been taken");
+        return;
+      end
+      saved_refused = mbist_refused;
       saved_control = control;
       saved_size = frame_size;
       saved_frames = frames;
@@ -872,32 +1069,50 @@
             if (data[4 + b])
               overflow[b] = 0;
         end
+        REG_MBIST_STATUS:
+          if (data[3])
+            mbist_refused = 0;
         default: ;
       endcase
       alternative[address] = register(address);
       alternative_data[address] = data;
       alternative_valid[address] = alternative[address] != register_saved(address, saved_control, saved_size, saved_frames,
-                                                                          saved_framing, saved_overflow);
+                                                                          saved_framing, saved_overflow, saved_refused);
       control = saved_control;
       frame_size = saved_size;
       frames = saved_frames;
       framing_error = saved_framing;
       overflow = saved_overflow;
+      mbist_refused = saved_refused;
       if (address == REG_CONTROL)
         control_open = alternative_valid[address];
     endfunction
 
     function logic [31:0] register_saved(int address, logic [31:0] saved_control, logic [31:0] saved_size,
-                                         logic [31:0] saved_frames, bit saved_framing, logic [3:0] saved_overflow);
+                                         logic [31:0] saved_frames, bit saved_framing, logic [3:0] saved_overflow,
+                                         bit saved_refused);
       case (address)
         REG_CONTROL:    return saved_control;
         REG_FRAME_SIZE: return saved_size;
         REG_FRAMES:     return saved_frames;
         REG_STATUS:     return {23'b0, tile_in_progress(), saved_overflow, 3'b0, saved_framing};
+        REG_MBIST_STATUS: return {12'b0, mbist_map, saved_refused, mbist_fail, mbist_done, mbist_busy};
         default:        return '0;
       endcase
     endfunction
 
+    // Bits of MBIST_STATUS that a read may see either way: the map from the
+    // closing sweep on, and busy, done and fail near the run's uncertain end
+    function logic [31:0] mbist_care(realtime request, realtime reply);
+      logic [31:0] care;
+      care = '1;
+      if (request <= mbist_window_to + EVENT_SLACK && reply >= mbist_map_from - EVENT_SLACK)
+        care[19:4] = '0;
+      if (request <= mbist_window_to + EVENT_SLACK && reply >= mbist_window_from - EVENT_SLACK)
+        care[2:0] = '0;
+      return care;
+    endfunction
+
     function bit read_ok(int address, logic [31:0] value, realtime request, realtime reply);
       logic [31:0] care;
       if (address >= REGISTERS)
@@ -905,6 +1120,8 @@
       if (alternative_valid[address] && value == alternative[address])
         return 1;
       care = address == REG_STATUS ? ~status_unsure : '1;
+      if (address == REG_MBIST_STATUS)
+        care = mbist_care(request, reply);
       return history[address].held(value, care, request, reply);
     endfunction
 
--- a/tb/drz_tb.sv
+++ b/tb/drz_tb.sv
@@ -1088,7 +1088,9 @@
     ring_expect(REG_TILE_COUNT, 0, "TILE_COUNT after reset");
     ring_expect(REG_FRAME_COUNT, 0, "FRAME_COUNT after reset");
     ring_expect(REG_ABORT_COUNT, 0, "ABORT_COUNT after reset");
-    ring_expect(8, 0, "register 8");
+    ring_expect(REG_MBIST_CONTROL, 0, "MBIST_CONTROL after reset");
+    ring_expect(REG_MBIST_STATUS, 0, "MBIST_STATUS after reset");
+    ring_expect(10, 0, "register 10");
     ring_expect(127, 0, "register 127");
 
     // Writes, clamping and read-only registers
@@ -1124,12 +1126,32 @@
     ring_expect(REG_TILE_COUNT, 0, "TILE_COUNT after a write");
     ring_expect(REG_FRAME_COUNT, 0, "FRAME_COUNT after a write");
     ring_write(REG_ABORT_COUNT, 32'hFFFF_FFFF);
-    ring_write(8, 32'hFFFF_FFFF);
+    ring_write(10, 32'hFFFF_FFFF);
     ring_write(85, 32'h5555_5555);
     ring_expect(REG_ABORT_COUNT, 0, "ABORT_COUNT after a write");
-    ring_expect(8, 0, "register 8 after a write");
+    ring_expect(10, 0, "register 10 after a write");
     ring_expect(85, 0, "register 85 after a write");
 
+    // Self-test registers with CONTROL[0] set: every start is refused, and
+    // only bit 3 of MBIST_STATUS can be cleared
+    ring_write(REG_MBIST_STATUS, 32'hFFFF_FFFF);
+    ring_expect(REG_MBIST_STATUS, 0, "MBIST_STATUS after a write of all ones");
+    ring_write(REG_MBIST_CONTROL, 32'hFFFF_FFFE);
+    ring_expect(REG_MBIST_STATUS, 0, "MBIST_STATUS after a write of 0 to the start bit");
+    ring_expect(REG_MBIST_CONTROL, 0, "MBIST_CONTROL after a write without start");
+    ring_write(REG_MBIST_CONTROL, 32'hFFFF_FFFF);
+    ring_expect(REG_MBIST_CONTROL, 0, "MBIST_CONTROL after a refused start");
+    ring_expect(REG_MBIST_STATUS, 32'h0000_0008, "start refused with CONTROL[0] set");
+    ring_write(REG_MBIST_STATUS, 32'hFFFF_FFF7);
+    ring_expect(REG_MBIST_STATUS, 32'h0000_0008, "refusal kept through a write of 0 to bit 3");
+    ring_write(REG_MBIST_STATUS, 32'h0000_0008);
+    ring_expect(REG_MBIST_STATUS, 0, "refusal cleared");
+    ring_write(REG_MBIST_CONTROL, 32'h0000_0001);
+    ring_write(REG_MBIST_CONTROL, 32'h0000_0001);
+    ring_expect(REG_MBIST_STATUS, 32'h0000_0008, "two refused starts");
+    ring_expect(REG_CONTROL, 32'h1, "CONTROL after refused starts");
+    ring_write(REG_MBIST_STATUS, 32'h0000_0008);
+
     // Each write reaches its own register alone
     ring_write(REG_CONTROL, 32'h1);
     ring_write(REG_FRAME_SIZE, 32'h0000_0203);
@@ -1139,6 +1161,9 @@
     ring_write(REG_TILE_COUNT, 32'hFFFF_FFFE);
     ring_write(REG_FRAME_COUNT, 32'hFFFF_FFFE);
     ring_write(REG_ABORT_COUNT, 32'hFFFF_FFFE);
+    ring_write(REG_MBIST_CONTROL, 32'hFFFF_FFFE);
+    ring_write(REG_MBIST_STATUS, 32'hFFFF_FFFE);
+    ring_expect(REG_MBIST_STATUS, 0, "MBIST_STATUS after writes elsewhere");
     ring_expect(REG_CONTROL, 32'h1, "CONTROL after writes elsewhere");
     ring_expect(REG_FRAME_SIZE, 32'h0203, "FRAME_SIZE after writes elsewhere");
     ring_expect(REG_FRAMES, 5, "FRAMES after writes elsewhere");
@@ -1593,7 +1618,7 @@
     bit done;
     logic [31:0] value;
     power_up();
-    ring_expect(REG_ID, ID_VALUE, "ID of the 64-row tile");
+    ring_expect(REG_ID, ID_VALUE, "ID of the 64-row tile with the memory self-test");
     check_aborts(0, "ABORT_COUNT after power-up");
     configure(4, 3, 3);
     junk_idle = 1;
@@ -1866,9 +1891,314 @@
     test_abort_walk();
   endtask
 
+  // Memory self-test
+
+  function automatic logic [31:0] mbist_status(bit busy, bit done, logic [15:0] map, bit refused);
+    return {12'b0, map, refused, map != 0, done, busy};
+  endfunction
+
+  // A start written to MBIST_CONTROL, taken or refused as planned
+  task automatic mbist_start(bit taken, string what);
+    int runs;
+    int refusals;
+    runs = model.mbist_runs;
+    refusals = model.mbist_refusals;
+    ring_write(REG_MBIST_CONTROL, 32'h0000_0001);
+    if (taken && model.mbist_runs != runs + 1)
+      fail($sformatf("stimulus: the start %s was planned to be taken", what));
+    if (!taken && model.mbist_refusals != refusals + 1)
+      fail($sformatf("stimulus: the start %s was planned to be refused", what));
+  endtask
+
+  // Polls MBIST_STATUS as a test program does, until done. A start taken
+  // on the first beat of a drain waits for the other 1,023 beats and the
+  // flight after the last issue (about 20 edges), then runs 21,514 edges at
+  // most, 22,560 in all. A poll waits 300 edges and reads over the ring in
+  // about 80 more, so 90 polls span about 34,000 edges, half as much again
+  // as the longest wait.
+  task automatic mbist_wait_done(string what);
+    logic [31:0] value;
+    int polls;
+    polls = 0;
+    value = 32'h1;
+    while (value[0] === 1'b1 && polls < 90) begin
+      wait_core(300);
+      ring_read(REG_MBIST_STATUS, value);
+      polls++;
+    end
+    $display("%s: done after %0d polls of MBIST_STATUS", what, polls);
+    if (value[0] !== 1'b0 || value[1] !== 1'b1)
+      fail($sformatf("%s: MBIST_STATUS reads %h after %0d polls", what, value, polls));
+    while (model.mbist_busy)
+      @(negedge clk);
+  endtask
+
+  // The planted fault's map after a run, then the refusal bit cleared
+  task automatic mbist_check_result(string what);
+    logic [31:0] value;
+    ring_read(REG_MBIST_STATUS, value);
+    ring_expect(REG_MBIST_STATUS, mbist_status(0, 1, model.mbist_expected_map, value[3]), what);
+    $display("%s: MBIST_STATUS %h, fail map %h", what, value, value[19:4]);
+    if (value[3])
+      ring_write(REG_MBIST_STATUS, 32'h0000_0008);
+  endtask
+
+  // A tile on the cleared banks, which the model holds at zero
+  task automatic mbist_tile_after(string what);
+    int drained;
+    drained = model.tiles_drained;
+    ring_write(REG_CONTROL, 1);
+    configure(34, 18, 2);
+    stage_tile(34, 18, 2);
+    release_staged(0, 0);
+    wait_drained();
+    if (model.tiles_drained != drained + 1)
+      fail($sformatf("stimulus: no tile drained after %s", what));
+  endtask
+
+  // Stops taking tiles and waits until none is in progress
+  task automatic mbist_stop_tiles();
+    ring_write(REG_CONTROL, 0);
+    wait_drained();
+  endtask
+
+  // Fault-free run started in a drain, with CONTROL written during the run
+  // so that s_axis_tready marks its end. The figure counts from the first
+  // edge with m_axis_tvalid low after the drain, where the run can begin at
+  // the earliest, to the edge on which s_axis_tready rises, with done or
+  // after it: an upper bound of the cycles from the run's first edge to done.
+  task automatic test_mbist_clean();
+    longint idle_edge;
+    longint ready_edge;
+    logic [31:0] value;
+    wait_drained();
+    ring_expect(REG_MBIST_STATUS, 0, "MBIST_STATUS before the first run");
+    configure(16, 8, 4);
+    stage_tile(16, 8, 4);
+    release_staged(0, 0);
+    wait_tile(model.tile_number + 1);
+    wait_core(40);
+    ring_write(REG_CONTROL, 0);
+    mbist_start(0, "in mid-tile");
+    ring_expect(REG_MBIST_STATUS, mbist_status(0, 0, 0, 1), "start refused in mid-tile");
+    while (model.state != CORE_FLUSH)
+      @(negedge clk);
+    wait_core(40);
+    mbist_start(1, "in the drain");
+    ring_expect(REG_MBIST_STATUS, mbist_status(1, 0, 0, 1), "start taken in the drain");
+    ring_write(REG_MBIST_STATUS, 32'h0000_0008);
+    if (model.pending.size() == 0)
+      fail("stimulus: the drain ended before the start was taken");
+    while (model.pending.size() > 0 || model.expect_valid)
+      @(negedge clk);
+    idle_edge = model.cycle;
+
+    // Ring traffic during the run, and CONTROL set for its end
+    ring_read(REG_ID, value);
+    ring_read(REG_STATUS, value);
+    ring_write(REG_FRAMES, 3);
+    ring_write(REG_FRAME_SIZE, 32'h0000_0405);
+    ring_read(REG_TILE_COUNT, value);
+    mbist_start(0, "in mid-run");
+    ring_expect(REG_MBIST_STATUS, mbist_status(1, 0, 0, 1), "start refused in mid-run");
+    ring_write(REG_CONTROL, 1);
+    ring_write(REG_MBIST_STATUS, 32'h0000_0008);
+    ring_expect(REG_MBIST_STATUS, mbist_status(1, 0, 0, 0), "refusal cleared in mid-run");
+    ring_expect(REG_FRAMES, 3, "FRAMES written in mid-run");
+
+    while (model.mbist_busy)
+      @(negedge clk);
+    if (!model.mbist_done_seen)
+      fail("s_axis_tready did not mark the end of the self-test");
+    ready_edge = model.mbist_done_cycle;
+    $display("mbist: run of %0d cycles at most, from edge %0d to edge %0d", ready_edge - idle_edge, idle_edge,
+             ready_edge);
+    $display("FIGURE mbist_cycles %0d", ready_edge - idle_edge);
+    mbist_check_result("fault-free run");
+    ring_expect(REG_CONTROL, 1, "CONTROL written in mid-run");
+    mbist_tile_after("a fault-free run");
+
+    // A second run while idle, whose result is its own
+    mbist_stop_tiles();
+    mbist_start(1, "while idle");
+    mbist_wait_done("second fault-free run");
+    mbist_check_result("second fault-free run");
+    mbist_tile_after("a second fault-free run");
+  endtask
+
+  // A run on a memory with a planted fault, and a second run as +sram_fault_last_run gives
+  task automatic test_mbist_fault();
+    int runs;
+    if (!$value$plusargs("mbist_runs=%d", runs))
+      runs = 1;
+    for (int run = 1; run <= runs; run++) begin
+      mbist_stop_tiles();
+      mbist_start(1, "on a planted fault");
+      mbist_wait_done($sformatf("run %0d on a planted fault", run));
+      mbist_check_result($sformatf("run %0d on a planted fault", run));
+    end
+    if (model.mbist_expected_map == 0)
+      mbist_tile_after("a run on a memory found good again");
+  endtask
+
+  // Starts that are refused or wait, CONTROL in mid-run, and ring traffic
+  task automatic test_mbist_modes();
+    int base;
+    logic [31:0] value;
+    wait_drained();
+
+    // CONTROL[0] set while tiles stream: refused, the stream undisturbed
+    configure(8, 6, 2);
+    stage_tile(8, 6, 2);
+    stage_tile(8, 6, 2);
+    release_staged(0, 0);
+    wait_core(200);
+    mbist_start(0, "with CONTROL[0] set");
+    wait_drained();
+    ring_expect(REG_MBIST_STATUS, mbist_status(0, 0, 0, 1), "start refused with CONTROL[0] set");
+    ring_write(REG_MBIST_STATUS, 32'h0000_0008);
+
+    // Start in the clear after an abort: taken, the run after the sweep
+    base = staged.size();
+    stage_tile(16, 8, 3);
+    staged[base + HEADER_BEATS + 100].user = 1;
+    release_staged(0, 0);
+    wait_tile(model.tile_number + 1);
+    wait_core(40);
+    ring_write(REG_CONTROL, 0);
+    while (model.state == CORE_TILE)
+      @(negedge clk);
+    wait_core(60);
+    if (model.state != CORE_FLUSH || model.pending.size() != 0)
+      fail("stimulus: no abort's clear sweep for the start");
+    mbist_start(1, "in the clear after an abort");
+    ring_expect(REG_MBIST_STATUS, mbist_status(1, 0, 0, 0), "start taken in the clear after an abort");
+
+    // Accesses of every register during the run
+    for (int n = 0; n < 12; n++) begin
+      ring_read(n, value);
+      if (n == REG_FRAMES || n == REG_FRAME_SIZE)
+        ring_write(n, value);
+    end
+    ring_write(REG_STATUS, 32'h0000_0001);
+    ring_write(REG_CONTROL, 0);
+    mbist_wait_done("run after an abort");
+    mbist_check_result("run after an abort");
+    ring_expect(REG_STATUS, 0, "STATUS after the run");
+    mbist_tile_after("a run after an abort");
+  endtask
+
+  // rst_n in mid-run, and a start in the clear after rst_n
+  task automatic test_mbist_resets();
+    logic [31:0] value;
+    bit done;
+    wait_drained();
+    mbist_stop_tiles();
+    mbist_start(1, "before rst_n");
+    while (!model.mbist_begun)
+      @(negedge clk);
+    wait_core(3000);
+    core_reset($realtime, 0.0);
+    while (!rst_n)
+      @(negedge clk);
+
+    // Configuration and the start in the clear sweep
+    ring_access(0, REG_MBIST_STATUS, 0, done, value);
+    if (done && value !== 32'h0)
+      fail($sformatf("MBIST_STATUS reads %h in the first access after rst_n", value));
+    ring_write_until_done(REG_CONTROL, 0);
+    if (model.state != CORE_CLEARING)
+      fail("stimulus: the clear after rst_n ended before the start");
+    mbist_start(1, "in the clear after rst_n");
+    if (model.state != CORE_CLEARING)
+      fail("stimulus: the clear after rst_n ended before the start was taken");
+    ring_expect(REG_MBIST_STATUS, mbist_status(1, 0, 0, 0), "start taken in the clear after rst_n");
+    mbist_wait_done("run after rst_n");
+    mbist_check_result("run after rst_n");
+    mbist_tile_after("a run after rst_n");
+  endtask
+
+  // A start at a chosen point of a drain: when +mbist_offset beats are
+  // left to leave, or that many edges after the last one for a negative
+  // value. The project's own runs sweep it across the drain's end, and
+  // +mbist_shift moves the tile against the ring's clock.
+  task automatic test_mbist_drain();
+    int offset;
+    int shift;
+    if (!$value$plusargs("mbist_offset=%d", offset))
+      offset = 0;
+    if (!$value$plusargs("mbist_shift=%d", shift))
+      shift = 0;
+    wait_drained();
+    configure(16, 8, 2);
+    wait_core(shift);
+    stage_tile(16, 8, 2);
+    release_staged(0, 0);
+    wait_tile(model.tile_number + 1);
+    wait_core(40);
+    ring_write(REG_CONTROL, 0);
+    while (model.state == CORE_TILE)
+      @(negedge clk);
+    wait_core(40);
+    if (offset >= 0) begin
+      while (model.pending.size() > offset)
+        @(negedge clk);
+    end else begin
+      while (model.pending.size() > 0 || model.expect_valid)
+        @(negedge clk);
+      wait_core(-offset);
+    end
+    mbist_start(1, $sformatf("with %0d drained beats left", offset));
+    mbist_wait_done("run started at the end of a drain");
+    mbist_check_result("run started at the end of a drain");
+    mbist_tile_after("a run started at the end of a drain");
+  endtask
+
+  // rst_n +mbist_reset_at clk periods after the edge of clk_ring that
+  // samples byte 6 of the start, from before the start is taken to the
+  // run's closing sweep
+  task automatic test_mbist_reset_at();
+    drz_ring_request request;
+    drz_ring_record record;
+    int at;
+    realtime sampled;
+    if (!$value$plusargs("mbist_reset_at=%d", at))
+      at = 0;
+    wait_drained();
+    mbist_stop_tiles();
+    while (ring_queue.size() > 0 || ring_current != null || ring_edges + 4 - ring_last_ours < RING_SPACING)
+      @(negedge clk_ring);
+    request = access_packet(1, REG_MBIST_CONTROL, 32'h1, 8'h00);
+    request.not_before = ring_edges + 4;
+    sampled = $realtime + ring_period / 2.0 + 9.0 * ring_period;
+    core_reset_at = sampled + real'(at) * clk_period;
+    core_reset_ns = 0.0;
+    core_reset_pending = 1;
+    ring_transfer(request, record);
+    while (core_reset_pending || !rst_n)
+      @(negedge clk);
+    power_up();
+    ring_expect(REG_MBIST_STATUS, mbist_status(0, 0, 0, model.mbist_refused), "MBIST_STATUS after rst_n in a run");
+    mbist_tile_after("rst_n in a run");
+  endtask
+
+  task automatic test_mbist(string kind);
+    case (kind)
+      "clean":    test_mbist_clean();
+      "fault":    test_mbist_fault();
+      "modes":    test_mbist_modes();
+      "resets":   test_mbist_resets();
+      "drain":    test_mbist_drain();
+      "reset_at": test_mbist_reset_at();
+      default:  fail($sformatf("unknown self-test %s", kind));
+    endcase
+    $display("%s: %0d self-test runs, %0d starts refused", test_name, model.mbist_runs, model.mbist_refusals);
+  endtask
+
   // Watchdog and test selection
   initial begin
     real limit_us;
+    string mbist_kind;
     error_count = 0;
     finished = 0;
     core_edges = 0;
@@ -1927,6 +2257,10 @@
 
     limit_us = test_name == "workload" ? 600.0 : test_name == "aborts" ? 4200.0 : test_name == "abort_limit" ? 700000.0
              : 600.0;
+    if (!$value$plusargs("mbist=%s", mbist_kind))
+      mbist_kind = "";
+    if (mbist_kind != "")
+      limit_us += 1200.0;
     fork
       begin
         #(limit_us * 1000.0);
@@ -1946,8 +2280,11 @@
       "reset_pulses": test_reset_pulses();
       "aborts":     test_abort_all();
       "abort_limit": test_abort_limit();
+      "mbist":      power_up();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
+    if (mbist_kind != "")
+      test_mbist(mbist_kind);
     wait_core(40);
     collect_errors();
     finish_bench();
