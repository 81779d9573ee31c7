--- a/tb/drz_model.sv
+++ b/tb/drz_model.sv
@@ -34,8 +34,9 @@
   localparam int REG_STATUS = 4;
   localparam int REG_TILE_COUNT = 5;
   localparam int REG_FRAME_COUNT = 6;
-  localparam int REGISTERS = 7;
-  localparam logic [31:0] ID_VALUE = 32'h445A_0001;
+  localparam int REG_ABORT_COUNT = 7;
+  localparam int REGISTERS = 8;
+  localparam logic [31:0] ID_VALUE = 32'h445A_0002;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
   localparam logic [31:0] FRAME_SIZE_RESET = 32'h0000_1222;
   localparam logic [31:0] FRAMES_RESET = 32'h0000_0010;
@@ -314,6 +315,7 @@
     realtime status_event [9];
     logic [15:0] tile_count;
     logic [15:0] frame_count;
+    logic [15:0] abort_count;
     longint tile_count_due [$];
     drz_register_history history [REGISTERS];
     bit alternative_valid [REGISTERS];
@@ -390,6 +392,7 @@
       status_unsure = '0;
       tile_count = '0;
       frame_count = '0;
+      abort_count = '0;
       tile_count_due.delete();
       for (int r = 0; r < REGISTERS; r++)
         alternative_valid[r] = 0;
@@ -408,6 +411,7 @@
         REG_STATUS:      return {23'b0, tile_in_progress(), overflow, 3'b0, framing_error};
         REG_TILE_COUNT:  return {16'b0, tile_count};
         REG_FRAME_COUNT: return {16'b0, frame_count};
+        REG_ABORT_COUNT: return {16'b0, abort_count};
         default:         return '0;
       endcase
     endfunction
@@ -684,6 +688,7 @@
       framing_error = 1;
       status_unsure[0] = 0;
       status_event[0] = now;
+      abort_count++;
       clear_banks();
       tiles_aborted++;
       finish_tile();
@@ -845,7 +850,8 @@
       logic [31:0] saved_frames;
       bit saved_framing;
       logic [3:0] saved_overflow;
-      if (address >= REGISTERS || address == REG_ID || address == REG_TILE_COUNT || address == REG_FRAME_COUNT)
+      if (address >= REGISTERS || address == REG_ID || address == REG_TILE_COUNT || address == REG_FRAME_COUNT
+          || address == REG_ABORT_COUNT)
         return;
       saved_control = control;
       saved_size = frame_size;
--- a/tb/drz_tb.sv
+++ b/tb/drz_tb.sv
@@ -908,7 +908,8 @@
     ring_expect(REG_STATUS, 0, "STATUS after reset");
     ring_expect(REG_TILE_COUNT, 0, "TILE_COUNT after reset");
     ring_expect(REG_FRAME_COUNT, 0, "FRAME_COUNT after reset");
-    ring_expect(7, 0, "register 7");
+    ring_expect(REG_ABORT_COUNT, 0, "ABORT_COUNT after reset");
+    ring_expect(8, 0, "register 8");
     ring_expect(127, 0, "register 127");
 
     // Writes, clamping and read-only registers
@@ -943,9 +944,11 @@
     ring_write(REG_FRAME_COUNT, 32'hFFFF_FFFF);
     ring_expect(REG_TILE_COUNT, 0, "TILE_COUNT after a write");
     ring_expect(REG_FRAME_COUNT, 0, "FRAME_COUNT after a write");
-    ring_write(7, 32'hFFFF_FFFF);
+    ring_write(REG_ABORT_COUNT, 32'hFFFF_FFFF);
+    ring_write(8, 32'hFFFF_FFFF);
     ring_write(85, 32'h5555_5555);
-    ring_expect(7, 0, "register 7 after a write");
+    ring_expect(REG_ABORT_COUNT, 0, "ABORT_COUNT after a write");
+    ring_expect(8, 0, "register 8 after a write");
     ring_expect(85, 0, "register 85 after a write");
 
     // Each write reaches its own register alone
@@ -956,7 +959,7 @@
     ring_write(REG_STATUS, 32'hFFFF_FFFE);
     ring_write(REG_TILE_COUNT, 32'hFFFF_FFFE);
     ring_write(REG_FRAME_COUNT, 32'hFFFF_FFFE);
-    ring_write(7, 32'hFFFF_FFFE);
+    ring_write(REG_ABORT_COUNT, 32'hFFFF_FFFE);
     ring_expect(REG_CONTROL, 32'h1, "CONTROL after writes elsewhere");
     ring_expect(REG_FRAME_SIZE, 32'h0203, "FRAME_SIZE after writes elsewhere");
     ring_expect(REG_FRAMES, 5, "FRAMES after writes elsewhere");
@@ -1320,6 +1323,249 @@
     wait_drained();
   endtask
 
+  // ABORT_COUNT checks
+  task automatic check_aborts(int expected, string what);
+    if (model.abort_count != expected)
+      fail($sformatf("stimulus: the model aborted %0d tiles where %0d were planned (%s)", model.abort_count, expected,
+                     what));
+    ring_expect(REG_ABORT_COUNT, expected, what);
+  endtask
+
+  function automatic string framing_kind(int kind);
+    case (kind)
+      0:       return "tuser low on the first header beat of frame 1";
+      1:       return "tuser high on a pixel beat";
+      2:       return "tuser high on a later header beat";
+      3:       return "tlast high on a pixel beat before the last";
+      4:       return "tlast high on a header beat";
+      5:       return "tlast low on the last pixel beat of frame 1";
+      6:       return "tile-start bit in the fw word of frame 1";
+      default: return "tile-start bit in the fw word of frame 2";
+    endcase
+  endfunction
+
+  // A tile of three frames broken by one beat
+  task automatic stage_broken_tile(int width, int height, int kind);
+    int base;
+    int frame_beats;
+    base = staged.size();
+    frame_beats = HEADER_BEATS + width * height;
+    stage_tile(width, height, 3);
+    case (kind)
+      0:       staged[base + frame_beats].user = 0;
+      1:       staged[base + HEADER_BEATS + 2].user = 1;
+      2:       staged[base + frame_beats + 3].user = 1;
+      3:       staged[base + HEADER_BEATS + 1].last = 1;
+      4:       staged[base + 2 * frame_beats + 1].last = 1;
+      5:       staged[base + 2 * frame_beats - 1].last = 0;
+      6:       staged[base + frame_beats + HEADER_BEATS - 1].data[15] = 1;
+      default: staged[base + 2 * frame_beats + HEADER_BEATS - 1].data[15] = 1;
+    endcase
+  endtask
+
+  // Each kind of framing error counts once, drained tiles never, and each
+  // reset alone
+  task automatic test_aborts();
+    int count;
+    int base;
+    bit done;
+    logic [31:0] value;
+    power_up();
+    ring_expect(REG_ID, 32'h445A_0002, "ID of release 1.1");
+    check_aborts(0, "ABORT_COUNT after power-up");
+    configure(4, 3, 3);
+    junk_idle = 1;
+
+    stage_tile(4, 3, 3);
+    release_staged(0, 0);
+    wait_drained();
+    check_aborts(0, "ABORT_COUNT after a drained tile");
+
+    // One abort of each kind, each followed by a drained tile
+    count = 0;
+    for (int kind = 0; kind < 8; kind++) begin
+      stage_broken_tile(4, 3, kind);
+      release_staged(0, 0);
+      wait_drained();
+      count++;
+      check_aborts(count, $sformatf("ABORT_COUNT after %s", framing_kind(kind)));
+      ring_expect(REG_STATUS, 32'h0000_0001, $sformatf("framing error after %s", framing_kind(kind)));
+      ring_write(REG_STATUS, 32'h0000_0001);
+      stage_tile(4, 3, 3);
+      release_staged(0, 0);
+      wait_drained();
+      check_aborts(count, $sformatf("ABORT_COUNT after a drained tile, %0d aborts", count));
+      ring_expect(REG_TILE_COUNT, kind + 2, "TILE_COUNT between aborts");
+    end
+
+    // Neighbours of address 7 in the decode
+    ring_expect(REG_FRAMES, 3, "FRAMES beside ABORT_COUNT");
+    ring_expect(REG_TILE_COUNT, 9, "TILE_COUNT beside ABORT_COUNT");
+    ring_expect(REG_FRAME_COUNT, 27 + 8, "FRAME_COUNT beside ABORT_COUNT");
+    for (int bit_index = 3; bit_index < 7; bit_index++)
+      ring_expect(7 | (1 << bit_index), 0, $sformatf("register %0d", 7 | (1 << bit_index)));
+
+    // Writes are ignored and done
+    ring_access(1, REG_ABORT_COUNT, 32'h0000_0000, done, value);
+    if (!done)
+      fail("a write of 0 to ABORT_COUNT was refused");
+    check_aborts(8, "ABORT_COUNT after a write of 0");
+    ring_access(1, REG_ABORT_COUNT, 32'hFFFF_FFFF, done, value);
+    if (!done)
+      fail("a write of all ones to ABORT_COUNT was refused");
+    check_aborts(8, "ABORT_COUNT after a write of all ones");
+    ring_write(REG_ID, 32'h0000_0000);
+    ring_expect(REG_ID, 32'h445A_0002, "ID after a write");
+
+    // rst_n alone with a tile in progress
+    stage_tile(4, 3, 3);
+    release_staged(0, 0);
+    wait_tile(model.tile_number + 1);
+    wait_core(20);
+    core_reset($realtime, 0.0);
+    while (!rst_n)
+      @(negedge clk);
+    ring_access(0, REG_ABORT_COUNT, 0, done, value);
+    if (done && value !== 32'h0)
+      fail($sformatf("ABORT_COUNT reads %h in the first access after rst_n", value));
+    ring_write_until_done(REG_FRAME_SIZE, 32'h0000_0304);
+    ring_write_until_done(REG_FRAMES, 3);
+    if (model.state != CORE_CLEARING)
+      fail("stimulus: configuration after rst_n outlasted the clear sweep");
+    wait_drained();
+    check_aborts(0, "ABORT_COUNT after rst_n");
+    stage_broken_tile(4, 3, 1);
+    release_staged(0, 0);
+    wait_drained();
+    check_aborts(1, "ABORT_COUNT counting again after rst_n");
+
+    // rst_ring_n alone, idle and then across an abort
+    ring_reset(ring_edges + 2, 3);
+    wait_ring(12);
+    check_aborts(1, "ABORT_COUNT through rst_ring_n");
+    configure(8, 6, 2);
+    base = staged.size();
+    stage_tile(8, 6, 2);
+    staged[base + HEADER_BEATS + 30].user = 1;
+    release_staged(0, 0);
+    while (!(model.state == CORE_TILE && model.pixel_index >= 2))
+      @(negedge clk);
+    ring_reset(ring_edges + 1, 16);
+    while (model.state == CORE_TILE)
+      @(negedge clk);
+    if (rst_ring_n !== 1'b0)
+      fail("stimulus: the abort came after rst_ring_n rose");
+    while (!rst_ring_n)
+      @(negedge clk_ring);
+    wait_ring(8);
+    wait_drained();
+    check_aborts(2, "ABORT_COUNT after an abort during rst_ring_n");
+    stage_tile(8, 6, 2);
+    release_staged(0, 0);
+    wait_drained();
+    check_aborts(2, "ABORT_COUNT after a drained tile past rst_ring_n");
+  endtask
+
+  // An abort in each clk cycle around a read of ABORT_COUNT. The order is
+  // free, but the sweep must see both outcomes, or it never met the read.
+  task automatic test_abort_read();
+    drz_frame frame;
+    drz_ring_request request;
+    drz_ring_record record;
+    stream_beat_t beat;
+    longint first_edge;
+    realtime byte_time;
+    int count;
+    int reads_before;
+    int reads_after;
+    power_up();
+    configure(4, 3, 2);
+    count = 0;
+    reads_before = 0;
+    reads_after = 0;
+    for (int offset = -8; offset <= 24; offset++) begin
+      // A tile that waits for its fourth pixel, which breaks it
+      frame = fixed_frame(4, 3, 1);
+      for (int n = 0; n < HEADER_BEATS + 3; n++)
+        staged.push_back(frame.beat(n));
+      beat = frame.beat(HEADER_BEATS + 3);
+      beat.user = 1;
+      release_staged(0, 0);
+      while (!(model.state == CORE_TILE && model.pixel_index == 3 && source.size() == 0))
+        @(negedge clk);
+
+      // Byte 1 of the read is sampled at byte_time, and the broken beat is
+      // offered offset clk cycles from then
+      while (ring_queue.size() > 0 || ring_current != null || ring_edges + 5 - ring_last_ours < RING_SPACING)
+        @(negedge clk_ring);
+      @(negedge clk_ring);
+      #1.0;
+      first_edge = ring_edges + 4;
+      byte_time = $realtime - 1.0 + 4.0 * ring_period + ring_period / 2.0;
+      request = access_packet(0, REG_ABORT_COUNT, 0, 8'h00);
+      request.not_before = first_edge;
+      fork
+        ring_transfer(request, record);
+        begin
+          #(byte_time + real'(offset) * clk_period - $realtime);
+          source.push_back(beat);
+        end
+      join
+
+      if (request.start != first_edge)
+        fail($sformatf("stimulus: read started at ring edge %0d, planned %0d", request.start, first_edge));
+      if (record == null || !record.done)
+        fail($sformatf("read of ABORT_COUNT at offset %0d not done", offset));
+      else if (record.value == count)
+        reads_before++;
+      else if (record.value == count + 1)
+        reads_after++;
+      else
+        fail($sformatf("ABORT_COUNT reads %h at offset %0d, expected %h or %h", record.value, offset, count, count + 1));
+      if (trace && record != null)
+        $display("abort_read: offset %0d reads %0d", offset, record.value);
+      count++;
+      check_aborts(count, $sformatf("ABORT_COUNT after an abort at offset %0d", offset));
+      wait_drained();
+    end
+    $display("abort_read: %0d reads gave the count before the abort, %0d the count after", reads_before, reads_after);
+    if (reads_before == 0 || reads_after == 0)
+      fail("no abort met a read of ABORT_COUNT");
+  endtask
+
+  // ABORT_COUNT up to 256, read at each power of two and at 255
+  task automatic test_abort_walk();
+    int base;
+    int chunk;
+    int total;
+    power_up();
+    configure(1, 1, 2);
+    total = 0;
+    for (int step = 0; step <= 9; step++) begin
+      chunk = step == 0 ? 1 : step <= 7 ? 1 << (step - 1) : step == 8 ? 127 : 1;
+      for (int n = 0; n < chunk; n++) begin
+        base = staged.size();
+        stage_frame(fixed_frame(1, 1, 1));
+        staged[base + HEADER_BEATS].user = 1;
+      end
+      release_staged(0, 0);
+      wait_drained();
+      total += chunk;
+      check_aborts(total, $sformatf("ABORT_COUNT after %0d aborts", total));
+    end
+    ring_expect(REG_TILE_COUNT, 0, "TILE_COUNT after aborts only");
+  endtask
+
+  // The three abort tests in one run, each from a core reset, because the
+  // bench list of the design file holds at most twelve runs
+  task automatic test_abort_all();
+    test_aborts();
+    core_reset($realtime, 0.0);
+    test_abort_read();
+    core_reset($realtime, 0.0);
+    test_abort_walk();
+  endtask
+
   // Watchdog and test selection
   initial begin
     real limit_us;
@@ -1377,7 +1623,7 @@
     model.reset_assert(0.0);
     ring.reset_assert();
 
-    limit_us = test_name == "workload" ? 400.0 : 300.0;
+    limit_us = test_name == "workload" ? 400.0 : test_name == "aborts" ? 2100.0 : 300.0;
     fork
       begin
         #(limit_us * 1000.0);
@@ -1395,6 +1641,7 @@
       "ring":       test_ring();
       "resets":     test_resets();
       "reset_pulses": test_reset_pulses();
+      "aborts":     test_abort_all();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     wait_core(40);
--- a/tests/unit/top/run.sh
+++ b/tests/unit/top/run.sh
@@ -46,4 +46,19 @@
 
 "$out/obj/Vdrz_top_unit_tb" | tee "$out/run.log"
 grep -q '^TEST PASS$' "$out/run.log"
-! grep -q 'TEST FAIL' "$out/run.log"
+if grep -q 'TEST FAIL' "$out/run.log"; then
+  exit 1
+fi
+
+# Register file alone
+verilator --binary --timing -j "$threads" --Mdir "$out/regs_obj" \
+  --top-module drz_regs_tb +define+FUNCTIONAL \
+  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
+  rtl/drz_sync.sv rtl/ihp/drz_clock_gate.sv rtl/drz_regs.sv "${models[@]:0:2}" tests/unit/top/drz_regs_tb.sv \
+  > "$out/regs_build.log" 2>&1 || { tail -20 "$out/regs_build.log"; exit 1; }
+
+"$out/regs_obj/Vdrz_regs_tb" | tee "$out/regs_run.log"
+grep -q '^TEST PASS$' "$out/regs_run.log"
+if grep -q 'TEST FAIL' "$out/regs_run.log"; then
+  exit 1
+fi
--- a/tests/unit/top/drz_regs_tb.sv
+++ b/tests/unit/top/drz_regs_tb.sv
@@ -0,0 +1,300 @@
+// Directed test of the register file alone, with its event inputs driven directly
+`timescale 1ns/1ps
+
+module drz_regs_tb;
+
+  localparam real CLK_PERIOD = 8.695;
+  localparam logic [31:0] ID_VALUE = 32'h445A_0002;
+  localparam logic [6:0] ADDRESS_ABORT_COUNT = 7'd7;
+
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        ring_request = 1'b0;
+  logic        ring_write = 1'b0;
+  logic [6:0]  ring_address = '0;
+  logic [31:0] ring_write_data = '0;
+  logic        ring_acknowledge;
+  logic [31:0] ring_read_data;
+  logic        config_enable;
+  logic [7:0]  config_width;
+  logic [7:0]  config_height;
+  logic [4:0]  config_frames;
+  logic        tile_in_progress = 1'b0;
+  logic        framing_error_event = 1'b0;
+  logic        frame_done_event = 1'b0;
+  logic        tile_drained_event = 1'b0;
+  logic [3:0]  overflow_event = '0;
+
+  drz_regs dut (
+    .clk                 (clk),
+    .rst_n               (rst_n),
+    .scan_en             (1'b0),
+    .ring_request        (ring_request),
+    .ring_write          (ring_write),
+    .ring_address        (ring_address),
+    .ring_write_data     (ring_write_data),
+    .ring_acknowledge    (ring_acknowledge),
+    .ring_read_data      (ring_read_data),
+    .config_enable       (config_enable),
+    .config_width        (config_width),
+    .config_height       (config_height),
+    .config_frames       (config_frames),
+    .tile_in_progress    (tile_in_progress),
+    .framing_error_event (framing_error_event),
+    .frame_done_event    (frame_done_event),
+    .tile_drained_event  (tile_drained_event),
+    .overflow_event      (overflow_event)
+  );
+
+  always #(CLK_PERIOD / 2.0) clk = ~clk;
+
+  // Rising edges so far, read at falling edges
+  int edge_count = 0;
+
+  always @(posedge clk)
+    edge_count <= edge_count + 1;
+
+  int failures = 0;
+  int checks = 0;
+
+  task automatic check(input bit condition, input string what);
+    checks++;
+    if (!condition) begin
+      failures++;
+      $display("MISS  %s", what);
+    end
+  endtask
+
+  // One access: request up, wait for the acknowledge, request down, wait for
+  // the acknowledge to fall. Inputs change at falling edges only.
+  task automatic access(input bit write, input logic [6:0] address, input logic [31:0] data,
+                        output logic [31:0] value, output int acknowledge_edge);
+    int cycles;
+    @(negedge clk);
+    ring_write = write;
+    ring_address = address;
+    ring_write_data = data;
+    ring_request = 1'b1;
+    cycles = 0;
+    while (ring_acknowledge !== 1'b1 && cycles < 20) begin
+      @(negedge clk);
+      cycles++;
+    end
+    acknowledge_edge = edge_count;
+    check(ring_acknowledge === 1'b1, $sformatf("%s of register %0d acknowledged", write ? "write" : "read", address));
+    value = ring_read_data;
+    ring_request = 1'b0;
+    cycles = 0;
+    while (ring_acknowledge !== 1'b0 && cycles < 20) begin
+      @(negedge clk);
+      cycles++;
+    end
+    check(ring_acknowledge === 1'b0, $sformatf("acknowledge of register %0d fell", address));
+    repeat (3)
+      @(negedge clk);
+  endtask
+
+  task automatic write_register(input logic [6:0] address, input logic [31:0] data);
+    logic [31:0] value;
+    int acknowledge_edge;
+    access(1'b1, address, data, value, acknowledge_edge);
+  endtask
+
+  task automatic expect_register(input logic [6:0] address, input logic [31:0] expected, input string what);
+    logic [31:0] value;
+    int acknowledge_edge;
+    access(1'b0, address, 32'h0, value, acknowledge_edge);
+    check(value === expected, $sformatf("%s: register %0d reads %h, expected %h", what, address, value, expected));
+  endtask
+
+  // Framing error events, one per cycle while high
+  task automatic framing_events(input int count, input int spacing);
+    for (int n = 0; n < count; n++) begin
+      @(negedge clk);
+      framing_error_event = 1'b1;
+      if (spacing > 0) begin
+        @(negedge clk);
+        framing_error_event = 1'b0;
+        repeat (spacing - 1)
+          @(negedge clk);
+      end
+    end
+    @(negedge clk);
+    framing_error_event = 1'b0;
+    repeat (2)
+      @(negedge clk);
+  endtask
+
+  int count;
+  int next_power;
+  int reads_before;
+  int reads_after;
+  int met;
+  logic [31:0] value;
+  int acknowledge_edge;
+  int event_edge;
+
+  initial begin
+    // Power-up reset, four cycles
+    repeat (4)
+      @(negedge clk);
+    rst_n = 1'b1;
+    repeat (4)
+      @(negedge clk);
+
+    // Reset values and the unused space
+    expect_register(0, ID_VALUE, "ID");
+    expect_register(1, 32'h0000_0001, "CONTROL after reset");
+    expect_register(2, 32'h0000_1222, "FRAME_SIZE after reset");
+    expect_register(3, 32'h0000_0010, "FRAMES after reset");
+    expect_register(4, 32'h0000_0000, "STATUS after reset");
+    expect_register(5, 32'h0000_0000, "TILE_COUNT after reset");
+    expect_register(6, 32'h0000_0000, "FRAME_COUNT after reset");
+    expect_register(ADDRESS_ABORT_COUNT, 32'h0, "ABORT_COUNT after reset");
+    for (int address = 8; address < 128; address++)
+      expect_register(address, 32'h0, "unused register after reset");
+
+    // Other events leave the count alone
+    @(negedge clk);
+    tile_drained_event = 1'b1;
+    frame_done_event = 1'b1;
+    overflow_event = 4'hF;
+    tile_in_progress = 1'b1;
+    repeat (3)
+      @(negedge clk);
+    tile_drained_event = 1'b0;
+    frame_done_event = 1'b0;
+    overflow_event = 4'h0;
+    @(negedge clk);
+    expect_register(ADDRESS_ABORT_COUNT, 32'h0, "ABORT_COUNT after other events");
+    expect_register(5, 32'h0000_0003, "TILE_COUNT after three events");
+    expect_register(6, 32'h0000_0003, "FRAME_COUNT after three events");
+    expect_register(4, 32'h0000_01F0, "STATUS after overflow events");
+    tile_in_progress = 1'b0;
+    write_register(4, 32'hFFFF_FFFF);
+
+    // Single events with gaps, then a walk through every bit of the count
+    framing_events(1, 3);
+    expect_register(ADDRESS_ABORT_COUNT, 32'h1, "ABORT_COUNT after one event");
+    expect_register(4, 32'h0000_0001, "STATUS after one event");
+    framing_events(2, 2);
+    expect_register(ADDRESS_ABORT_COUNT, 32'h3, "ABORT_COUNT after three spaced events");
+    framing_events(1, 0);
+    count = 4;
+    expect_register(ADDRESS_ABORT_COUNT, count, "ABORT_COUNT after four events");
+    for (int bit_index = 3; bit_index < 16; bit_index++) begin
+      next_power = 1 << bit_index;
+      framing_events(next_power - count, 0);
+      count = next_power;
+      expect_register(ADDRESS_ABORT_COUNT, count, $sformatf("ABORT_COUNT at %0d", count));
+    end
+    framing_events(32'hFFFF - count, 0);
+    count = 32'hFFFF;
+    expect_register(ADDRESS_ABORT_COUNT, 32'h0000_FFFF, "ABORT_COUNT at 0xFFFF");
+    expect_register(5, 32'h0000_0003, "TILE_COUNT after framing events");
+    expect_register(6, 32'h0000_0003, "FRAME_COUNT after framing events");
+
+    // Neighbours in the decode, and the unused space while the count is all ones
+    expect_register(3, 32'h0000_0010, "FRAMES beside ABORT_COUNT");
+    expect_register(5, 32'h0000_0003, "TILE_COUNT beside ABORT_COUNT");
+    expect_register(6, 32'h0000_0003, "FRAME_COUNT beside ABORT_COUNT");
+    for (int address = 8; address < 128; address++)
+      expect_register(address, 32'h0, "unused register with ABORT_COUNT at 0xFFFF");
+
+    // Writes are ignored and acknowledged
+    write_register(ADDRESS_ABORT_COUNT, 32'h0000_0000);
+    expect_register(ADDRESS_ABORT_COUNT, 32'h0000_FFFF, "ABORT_COUNT after a write of 0");
+    write_register(ADDRESS_ABORT_COUNT, 32'h0001_0000);
+    expect_register(ADDRESS_ABORT_COUNT, 32'h0000_FFFF, "ABORT_COUNT after a write of 0x10000");
+    write_register(ADDRESS_ABORT_COUNT, 32'hFFFF_FFFF);
+    expect_register(1, 32'h0000_0001, "CONTROL after writes of ABORT_COUNT");
+    expect_register(2, 32'h0000_1222, "FRAME_SIZE after writes of ABORT_COUNT");
+    expect_register(3, 32'h0000_0010, "FRAMES after writes of ABORT_COUNT");
+    write_register(0, 32'h0000_0000);
+    expect_register(0, ID_VALUE, "ID after a write");
+
+    // Wrap from 0xFFFF to 0
+    framing_events(1, 0);
+    expect_register(ADDRESS_ABORT_COUNT, 32'h0, "ABORT_COUNT wrapped");
+    framing_events(1, 0);
+    count = 1;
+    expect_register(ADDRESS_ABORT_COUNT, 32'h1, "ABORT_COUNT after the wrap");
+
+    // An event in each cycle around a read of ABORT_COUNT. Within two cycles
+    // of the read either order is allowed, and the next read must see it.
+    reads_before = 0;
+    reads_after = 0;
+    met = 0;
+    for (int lead = 0; lead <= 10; lead++) begin
+      fork
+        begin
+          repeat (4)
+            @(negedge clk);
+          access(1'b0, ADDRESS_ABORT_COUNT, 32'h0, value, acknowledge_edge);
+        end
+        begin
+          repeat (lead + 1)
+            @(negedge clk);
+          framing_error_event = 1'b1;
+          event_edge = edge_count + 1;
+          @(negedge clk);
+          framing_error_event = 1'b0;
+        end
+      join
+      if (event_edge == acknowledge_edge)
+        met++;
+      if (event_edge < acknowledge_edge - 2)
+        check(value === count + 1, $sformatf("ABORT_COUNT reads %h after an event %0d cycles before the read", value,
+                                             acknowledge_edge - event_edge));
+      else if (event_edge > acknowledge_edge + 2)
+        check(value === count, $sformatf("ABORT_COUNT reads %h before an event %0d cycles after the read", value,
+                                         event_edge - acknowledge_edge));
+      else
+        check(value === count || value === count + 1,
+              $sformatf("ABORT_COUNT reads %h with an event %0d cycles from the read", value, event_edge - acknowledge_edge));
+      if (value === count)
+        reads_before++;
+      else if (value === count + 1)
+        reads_after++;
+      count++;
+      expect_register(ADDRESS_ABORT_COUNT, count, "ABORT_COUNT in the read after an event met a read");
+    end
+    check(met > 0, "an event fell in the cycle of a read");
+    check(reads_before > 0 && reads_after > 0, "reads saw the count both before and after an event");
+    $display("%0d reads met by events: %0d before, %0d after, %0d in the read cycle", reads_before + reads_after,
+             reads_before, reads_after, met);
+
+    // rst_n alone while events arrive, asserted between edges
+    framing_events(100, 0);
+    count += 100;
+    expect_register(ADDRESS_ABORT_COUNT, count, "ABORT_COUNT before rst_n");
+    @(negedge clk);
+    framing_error_event = 1'b1;
+    repeat (3)
+      @(negedge clk);
+    #(CLK_PERIOD / 4.0);
+    rst_n = 1'b0;
+    repeat (4)
+      @(negedge clk);
+    rst_n = 1'b1;
+    framing_error_event = 1'b0;
+    expect_register(ADDRESS_ABORT_COUNT, 32'h0, "ABORT_COUNT after rst_n");
+    expect_register(0, ID_VALUE, "ID after rst_n");
+    framing_events(3, 1);
+    expect_register(ADDRESS_ABORT_COUNT, 32'h3, "ABORT_COUNT counting again after rst_n");
+
+    $display("%0d checks, %0d missed", checks, failures);
+    if (failures == 0)
+      $display("TEST PASS");
+    else
+      $display("TEST FAIL: %0d of %0d checks missed", failures, checks);
+    $finish;
+  end
+
+  initial begin
+    #5ms;
+    $display("TEST FAIL: watchdog");
+    $finish;
+  end
+
+endmodule
--- a/tests/unit/top/drz_top_unit_tb.sv
+++ b/tests/unit/top/drz_top_unit_tb.sv
@@ -339,7 +339,7 @@
     check(status == 8'h01, $sformatf("read FRAME_SIZE: status %h, expected 01", status));
     check(value == {16'h0000, 8'(height), 8'(width)}, $sformatf("read FRAME_SIZE: %h, expected %h", value, {16'h0000, 8'(height), 8'(width)}));
     ring_read(7'd0, value, status);
-    check(status == 8'h01 && value == 32'h445A0001, $sformatf("read ID: %h status %h", value, status));
+    check(status == 8'h01 && value == 32'h445A0002, $sformatf("read ID: %h status %h", value, status));
 
     // One tile
     record_beats = 1'b1;
