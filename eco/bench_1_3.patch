--- a/tb/drz_model.sv
+++ b/tb/drz_model.sv
@@ -36,7 +36,7 @@
   localparam int REG_FRAME_COUNT = 6;
   localparam int REG_ABORT_COUNT = 7;
   localparam int REGISTERS = 8;
-  localparam logic [31:0] ID_VALUE = 32'h445A_0002;
+  localparam logic [31:0] ID_VALUE = 32'h445A_0003;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
   localparam logic [31:0] FRAME_SIZE_RESET = 32'h0000_1222;
   localparam logic [31:0] FRAMES_RESET = 32'h0000_0010;
@@ -688,7 +688,8 @@
       framing_error = 1;
       status_unsure[0] = 0;
       status_event[0] = now;
-      abort_count++;
+      if (abort_count != 16'hFFFF)
+        abort_count++;
       clear_banks();
       tiles_aborted++;
       finish_tile();
--- a/tb/drz_tb.sv
+++ b/tb/drz_tb.sv
@@ -1371,7 +1371,7 @@
     bit done;
     logic [31:0] value;
     power_up();
-    ring_expect(REG_ID, 32'h445A_0002, "ID of release 1.1");
+    ring_expect(REG_ID, ID_VALUE, "ID of release 1.3");
     check_aborts(0, "ABORT_COUNT after power-up");
     configure(4, 3, 3);
     junk_idle = 1;
@@ -1415,7 +1415,7 @@
       fail("a write of all ones to ABORT_COUNT was refused");
     check_aborts(8, "ABORT_COUNT after a write of all ones");
     ring_write(REG_ID, 32'h0000_0000);
-    ring_expect(REG_ID, 32'h445A_0002, "ID after a write");
+    ring_expect(REG_ID, ID_VALUE, "ID after a write");
 
     // rst_n alone with a tile in progress
     stage_tile(4, 3, 3);
@@ -1556,6 +1556,84 @@
     ring_expect(REG_TILE_COUNT, 0, "TILE_COUNT after aborts only");
   endtask
 
+  // ABORT_COUNT through 0xFFFF at the ports. An abort takes about 520
+  // cycles, so the run takes about 34 million and is left out of the
+  // sign-off's run list. The register file's own bench tests the limit in
+  // every unit run.
+  task automatic test_abort_limit();
+    int base;
+    int chunk;
+    int total;
+    int checkpoint [4] = '{32'h7FFF, 32'h8000, 32'hFFFE, 32'hFFFF};
+    power_up();
+    configure(1, 1, 2);
+    total = 0;
+    foreach (checkpoint[c]) begin
+      while (total < checkpoint[c]) begin
+        chunk = checkpoint[c] - total > 1024 ? 1024 : checkpoint[c] - total;
+        for (int n = 0; n < chunk; n++) begin
+          base = staged.size();
+          stage_frame(fixed_frame(1, 1, 1));
+          staged[base + HEADER_BEATS].user = 1;
+        end
+        release_staged(0, 0);
+        wait_drained();
+        total += chunk;
+      end
+      check_aborts(total, $sformatf("ABORT_COUNT after %0d aborts", total));
+    end
+
+    // Aborts at 0xFFFF, each setting STATUS[0]
+    ring_write(REG_STATUS, 32'h0000_0001);
+    for (int n = 1; n <= 3; n++) begin
+      base = staged.size();
+      stage_frame(fixed_frame(1, 1, 1));
+      staged[base + HEADER_BEATS].user = 1;
+      release_staged(0, 0);
+      wait_drained();
+      check_aborts(32'hFFFF, $sformatf("ABORT_COUNT after abort %0d at 0xFFFF", n));
+      ring_expect(REG_STATUS, 32'h0000_0001, $sformatf("framing error after abort %0d at 0xFFFF", n));
+      ring_write(REG_STATUS, 32'h0000_0001);
+    end
+    ring_expect(REG_TILE_COUNT, 0, "TILE_COUNT after aborts only");
+
+    // rst_ring_n across an abort at 0xFFFF, then a drained tile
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
+    check_aborts(32'hFFFF, "ABORT_COUNT after an abort at 0xFFFF during rst_ring_n");
+    stage_tile(8, 6, 2);
+    release_staged(0, 0);
+    wait_drained();
+    check_aborts(32'hFFFF, "ABORT_COUNT after a drained tile at 0xFFFF");
+    ring_expect(REG_TILE_COUNT, 1, "TILE_COUNT after a drained tile");
+
+    // rst_n clears the count, and counting starts again
+    core_reset($realtime, 0.0);
+    power_up();
+    check_aborts(0, "ABORT_COUNT after rst_n at 0xFFFF");
+    configure(1, 1, 2);
+    base = staged.size();
+    stage_frame(fixed_frame(1, 1, 1));
+    staged[base + HEADER_BEATS].user = 1;
+    release_staged(0, 0);
+    wait_drained();
+    check_aborts(1, "ABORT_COUNT counting again after rst_n");
+  endtask
+
   // The three abort tests in one run, each from a core reset, because the
   // bench list of the design file holds at most twelve runs
   task automatic test_abort_all();
@@ -1623,7 +1701,8 @@
     model.reset_assert(0.0);
     ring.reset_assert();
 
-    limit_us = test_name == "workload" ? 400.0 : test_name == "aborts" ? 2100.0 : 300.0;
+    limit_us = test_name == "workload" ? 400.0 : test_name == "aborts" ? 2100.0 : test_name == "abort_limit" ? 400000.0
+             : 300.0;
     fork
       begin
         #(limit_us * 1000.0);
@@ -1642,6 +1721,7 @@
       "resets":     test_resets();
       "reset_pulses": test_reset_pulses();
       "aborts":     test_abort_all();
+      "abort_limit": test_abort_limit();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     wait_core(40);
--- a/tests/unit/top/drz_regs_tb.sv
+++ b/tests/unit/top/drz_regs_tb.sv
@@ -4,7 +4,8 @@
 module drz_regs_tb;
 
   localparam real CLK_PERIOD = 8.695;
-  localparam logic [31:0] ID_VALUE = 32'h445A_0002;
+  localparam logic [31:0] ID_VALUE = 32'h445A_0003;
+  localparam int COUNT_LIMIT = 32'hFFFF;
   localparam logic [6:0] ADDRESS_ABORT_COUNT = 7'd7;
 
   logic        clk = 1'b0;
@@ -24,12 +25,13 @@
   logic        frame_done_event = 1'b0;
   logic        tile_drained_event = 1'b0;
   logic [3:0]  overflow_event = '0;
+  logic        rst_ring_n = 1'b1;
 
   drz_regs dut (
     .clk                 (clk),
     .rst_n               (rst_n),
     .scan_en             (1'b0),
-    .ring_request        (ring_request),
+    .ring_request        (ring_request & rst_ring_n),
     .ring_write          (ring_write),
     .ring_address        (ring_address),
     .ring_write_data     (ring_write_data),
@@ -125,6 +127,10 @@
       @(negedge clk);
   endtask
 
+  function automatic int held(input int value);
+    return value > COUNT_LIMIT ? COUNT_LIMIT : value;
+  endfunction
+
   int count;
   int next_power;
   int reads_before;
@@ -134,6 +140,98 @@
   int acknowledge_edge;
   int event_edge;
 
+  // A read of ABORT_COUNT and one abort, which comes lead cycles after the
+  // read is started. Within two cycles of the acknowledge either order is
+  // allowed, and the next read must see the abort.
+  task automatic abort_meets_read(input int lead);
+    int after;
+    fork
+      begin
+        repeat (4)
+          @(negedge clk);
+        access(1'b0, ADDRESS_ABORT_COUNT, 32'h0, value, acknowledge_edge);
+      end
+      begin
+        repeat (lead + 1)
+          @(negedge clk);
+        framing_error_event = 1'b1;
+        event_edge = edge_count + 1;
+        @(negedge clk);
+        framing_error_event = 1'b0;
+      end
+    join
+    after = held(count + 1);
+    if (event_edge == acknowledge_edge)
+      met++;
+    if (event_edge < acknowledge_edge - 2)
+      check(value === after, $sformatf("ABORT_COUNT reads %h after an abort %0d cycles before the read, expected %h",
+                                       value, acknowledge_edge - event_edge, after));
+    else if (event_edge > acknowledge_edge + 2)
+      check(value === count, $sformatf("ABORT_COUNT reads %h before an abort %0d cycles after the read, expected %h",
+                                       value, event_edge - acknowledge_edge, count));
+    else
+      check(value === count || value === after,
+            $sformatf("ABORT_COUNT reads %h with an abort %0d cycles from the read, expected %h or %h", value,
+                      event_edge - acknowledge_edge, count, after));
+    if (after != count && value === count)
+      reads_before++;
+    else if (after != count && value === after)
+      reads_after++;
+    count = after;
+    expect_register(ADDRESS_ABORT_COUNT, count, "ABORT_COUNT in the read after an abort met a read");
+  endtask
+
+  // An abort in each cycle around a read
+  task automatic abort_read_sweep(input string where);
+    reads_before = 0;
+    reads_after = 0;
+    met = 0;
+    for (int lead = 0; lead <= 10; lead++)
+      abort_meets_read(lead);
+    check(met > 0, $sformatf("an abort fell in the cycle of a read, %s", where));
+    $display("%s: %0d of 11 reads met by aborts changed the count, %0d before, %0d after, %0d in the read cycle",
+             where, reads_before + reads_after, reads_before, reads_after, met);
+  endtask
+
+  // The ring node's reset as the register file sees it: the request falls
+  // between clk edges and stays low, while address and data hold. The aborts
+  // start in the cycle of the assertion, and a read started cut cycles
+  // earlier is cut by the reset (none for a negative cut).
+  task automatic ring_reset(input int length, input int aborts, input int cut);
+    int expected;
+    expected = held(count + aborts);
+    write_register(4, 32'h0000_0001);
+    if (cut >= 0) begin
+      @(negedge clk);
+      ring_write = 1'b0;
+      ring_address = ADDRESS_ABORT_COUNT;
+      ring_request = 1'b1;
+      repeat (cut)
+        @(negedge clk);
+      if (cut >= 3)
+        check(ring_acknowledge === 1'b1, $sformatf("stimulus: read acknowledged before a ring reset %0d cycles later", cut));
+      else
+        check(ring_acknowledge === 1'b0, $sformatf("stimulus: read not yet acknowledged by a ring reset %0d cycles later", cut));
+    end else begin
+      @(negedge clk);
+    end
+    #(CLK_PERIOD / 4.0);
+    rst_ring_n = 1'b0;
+    ring_request = 1'b0;
+    for (int n = 0; n < length; n++) begin
+      framing_error_event = n < aborts;
+      @(negedge clk);
+    end
+    framing_error_event = 1'b0;
+    check(ring_acknowledge === 1'b0, "acknowledge low at the end of a ring reset");
+    rst_ring_n = 1'b1;
+    count = expected;
+
+    // First access after the reset
+    expect_register(ADDRESS_ABORT_COUNT, count, $sformatf("ABORT_COUNT after a ring reset with %0d aborts", aborts));
+    expect_register(4, aborts > 0, $sformatf("STATUS after a ring reset with %0d aborts", aborts));
+  endtask
+
   initial begin
     // Power-up reset, four cycles
     repeat (4)
@@ -213,60 +311,33 @@
     write_register(0, 32'h0000_0000);
     expect_register(0, ID_VALUE, "ID after a write");
 
-    // Wrap from 0xFFFF to 0
-    framing_events(1, 0);
-    expect_register(ADDRESS_ABORT_COUNT, 32'h0, "ABORT_COUNT wrapped");
-    framing_events(1, 0);
-    count = 1;
-    expect_register(ADDRESS_ABORT_COUNT, 32'h1, "ABORT_COUNT after the wrap");
-
-    // An event in each cycle around a read of ABORT_COUNT. Within two cycles
-    // of the read either order is allowed, and the next read must see it.
-    reads_before = 0;
-    reads_after = 0;
-    met = 0;
-    for (int lead = 0; lead <= 10; lead++) begin
-      fork
-        begin
-          repeat (4)
-            @(negedge clk);
-          access(1'b0, ADDRESS_ABORT_COUNT, 32'h0, value, acknowledge_edge);
-        end
-        begin
-          repeat (lead + 1)
-            @(negedge clk);
-          framing_error_event = 1'b1;
-          event_edge = edge_count + 1;
-          @(negedge clk);
-          framing_error_event = 1'b0;
-        end
-      join
-      if (event_edge == acknowledge_edge)
-        met++;
-      if (event_edge < acknowledge_edge - 2)
-        check(value === count + 1, $sformatf("ABORT_COUNT reads %h after an event %0d cycles before the read", value,
-                                             acknowledge_edge - event_edge));
-      else if (event_edge > acknowledge_edge + 2)
-        check(value === count, $sformatf("ABORT_COUNT reads %h before an event %0d cycles after the read", value,
-                                         event_edge - acknowledge_edge));
-      else
-        check(value === count || value === count + 1,
-              $sformatf("ABORT_COUNT reads %h with an event %0d cycles from the read", value, event_edge - acknowledge_edge));
-      if (value === count)
-        reads_before++;
-      else if (value === count + 1)
-        reads_after++;
-      count++;
-      expect_register(ADDRESS_ABORT_COUNT, count, "ABORT_COUNT in the read after an event met a read");
+    // Held at 0xFFFF, with STATUS[0] set by each abort
+    write_register(4, 32'h0000_0001);
+    expect_register(4, 32'h0000_0000, "STATUS cleared with ABORT_COUNT at 0xFFFF");
+    for (int n = 0; n < 5; n++) begin
+      framing_events(1, 0);
+      expect_register(ADDRESS_ABORT_COUNT, 32'h0000_FFFF, $sformatf("ABORT_COUNT after abort %0d at 0xFFFF", n + 1));
+      expect_register(4, 32'h0000_0001, $sformatf("STATUS after abort %0d at 0xFFFF", n + 1));
+      write_register(4, 32'h0000_0001);
     end
-    check(met > 0, "an event fell in the cycle of a read");
-    check(reads_before > 0 && reads_after > 0, "reads saw the count both before and after an event");
-    $display("%0d reads met by events: %0d before, %0d after, %0d in the read cycle", reads_before + reads_after,
-             reads_before, reads_after, met);
+    framing_events(100, 0);
+    expect_register(ADDRESS_ABORT_COUNT, 32'h0000_FFFF, "ABORT_COUNT after 100 aborts in a row at 0xFFFF");
+    framing_events(4, 3);
+    expect_register(ADDRESS_ABORT_COUNT, 32'h0000_FFFF, "ABORT_COUNT after spaced aborts at 0xFFFF");
+    expect_register(4, 32'h0000_0001, "STATUS after aborts at 0xFFFF");
+    expect_register(5, 32'h0000_0003, "TILE_COUNT after aborts at 0xFFFF");
+    expect_register(6, 32'h0000_0003, "FRAME_COUNT after aborts at 0xFFFF");
+    count = COUNT_LIMIT;
+
+    // Aborts around reads and through ring resets at 0xFFFF
+    abort_read_sweep("at 0xFFFF");
+    ring_reset(10, 10, -1);
+    ring_reset(24, 3, 1);
+    ring_reset(10, 1, 4);
 
     // rst_n alone while events arrive, asserted between edges
     framing_events(100, 0);
-    count += 100;
+    count = held(count + 100);
     expect_register(ADDRESS_ABORT_COUNT, count, "ABORT_COUNT before rst_n");
     @(negedge clk);
     framing_error_event = 1'b1;
@@ -281,7 +352,81 @@
     expect_register(ADDRESS_ABORT_COUNT, 32'h0, "ABORT_COUNT after rst_n");
     expect_register(0, ID_VALUE, "ID after rst_n");
     framing_events(3, 1);
-    expect_register(ADDRESS_ABORT_COUNT, 32'h3, "ABORT_COUNT counting again after rst_n");
+    count = 3;
+    expect_register(ADDRESS_ABORT_COUNT, count, "ABORT_COUNT counting again after rst_n");
+
+    // Aborts around reads below 0xFFFF
+    abort_read_sweep("below 0xFFFF");
+    check(reads_before > 0 && reads_after > 0, "reads below 0xFFFF saw the count both before and after an abort");
+
+    // Ring resets below 0xFFFF
+    ring_reset(10, 6, -1);
+    ring_reset(10, 10, 1);
+    ring_reset(24, 2, 4);
+
+    // TILE_COUNT and FRAME_COUNT still wrap
+    expect_register(5, 32'h0000_0000, "TILE_COUNT since rst_n");
+    expect_register(6, 32'h0000_0000, "FRAME_COUNT since rst_n");
+    @(negedge clk);
+    tile_drained_event = 1'b1;
+    frame_done_event = 1'b1;
+    repeat (COUNT_LIMIT)
+      @(negedge clk);
+    tile_drained_event = 1'b0;
+    frame_done_event = 1'b0;
+    @(negedge clk);
+    expect_register(5, 32'h0000_FFFF, "TILE_COUNT at 0xFFFF");
+    expect_register(6, 32'h0000_FFFF, "FRAME_COUNT at 0xFFFF");
+    @(negedge clk);
+    tile_drained_event = 1'b1;
+    frame_done_event = 1'b1;
+    @(negedge clk);
+    tile_drained_event = 1'b0;
+    frame_done_event = 1'b0;
+    @(negedge clk);
+    expect_register(5, 32'h0000_0000, "TILE_COUNT wrapped");
+    expect_register(6, 32'h0000_0000, "FRAME_COUNT wrapped");
+    expect_register(ADDRESS_ABORT_COUNT, count, "ABORT_COUNT after the other counters wrapped");
+
+    // A ring reset whose aborts take the count to 0xFFFF and past it
+    framing_events(COUNT_LIMIT - 2 - count, 0);
+    count = COUNT_LIMIT - 2;
+    expect_register(ADDRESS_ABORT_COUNT, count, "ABORT_COUNT at 0xFFFD");
+    ring_reset(10, 5, 1);
+
+    // Aborts around reads from 0xFFFE, each after its own rst_n
+    reads_before = 0;
+    reads_after = 0;
+    met = 0;
+    for (int lead = 0; lead <= 10; lead++) begin
+      @(negedge clk);
+      rst_n = 1'b0;
+      repeat (4)
+        @(negedge clk);
+      rst_n = 1'b1;
+      framing_events(COUNT_LIMIT - 1, 0);
+      count = COUNT_LIMIT - 1;
+      expect_register(ADDRESS_ABORT_COUNT, count, "ABORT_COUNT at 0xFFFE");
+      abort_meets_read(lead);
+      framing_events(1, 0);
+      expect_register(ADDRESS_ABORT_COUNT, 32'h0000_FFFF, "ABORT_COUNT after an abort past an abort that met a read");
+    end
+    check(met > 0, "an abort fell in the cycle of a read at 0xFFFE");
+    check(reads_before > 0 && reads_after > 0, "reads at 0xFFFE saw the count both before and after an abort");
+    $display("at 0xFFFE: %0d before, %0d after, %0d in the read cycle", reads_before, reads_after, met);
+
+    // rst_n alone at 0xFFFF, with no abort, and the count starting over
+    @(negedge clk);
+    #(CLK_PERIOD / 4.0);
+    rst_n = 1'b0;
+    repeat (4)
+      @(negedge clk);
+    rst_n = 1'b1;
+    expect_register(ADDRESS_ABORT_COUNT, 32'h0, "ABORT_COUNT after rst_n at 0xFFFF");
+    framing_events(1, 0);
+    expect_register(ADDRESS_ABORT_COUNT, 32'h1, "ABORT_COUNT after one abort past rst_n");
+    framing_events(1, 2);
+    expect_register(ADDRESS_ABORT_COUNT, 32'h2, "ABORT_COUNT after two aborts past rst_n");
 
     $display("%0d checks, %0d missed", checks, failures);
     if (failures == 0)
@@ -292,7 +437,7 @@
   end
 
   initial begin
-    #5ms;
+    #20ms;
     $display("TEST FAIL: watchdog");
     $finish;
   end
--- a/tests/unit/top/drz_top_unit_tb.sv
+++ b/tests/unit/top/drz_top_unit_tb.sv
@@ -339,7 +339,7 @@
     check(status == 8'h01, $sformatf("read FRAME_SIZE: status %h, expected 01", status));
     check(value == {16'h0000, 8'(height), 8'(width)}, $sformatf("read FRAME_SIZE: %h, expected %h", value, {16'h0000, 8'(height), 8'(width)}));
     ring_read(7'd0, value, status);
-    check(status == 8'h01 && value == 32'h445A0002, $sformatf("read ID: %h status %h", value, status));
+    check(status == 8'h01 && value == 32'h445A0003, $sformatf("read ID: %h status %h", value, status));
 
     // One tile
     record_beats = 1'b1;
