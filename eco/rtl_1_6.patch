diff -ruN a/rtl/drz_band.sv b/rtl/drz_band.sv
--- a/rtl/drz_band.sv
+++ b/rtl/drz_band.sv
@@ -19,6 +19,7 @@
   input  logic        in_drain_valid,
   input  logic        in_drain_emit,
   input  logic [BANK_ADDRESS_BITS-1:0] in_drain_address,
+  input  logic        in_mbist_start,
   input  logic        scan_en,
   input  logic        test_mode,
   input  logic [7:0]  scan_in,
@@ -26,6 +27,8 @@
   output logic [63:0] out_pixels,
   output logic [3:0]  out_holes,
   output logic        out_overflow,
+  output logic        out_mbist_done,
+  output logic [3:0]  out_mbist_fail,
   output logic [7:0]  scan_out
 );
 
@@ -51,16 +54,19 @@
   logic        drain_valid;
   logic        drain_emit;
   logic [BANK_ADDRESS_BITS-1:0] drain_address;
+  logic        mbist_start;
 
   always_ff @(posedge clk or negedge rst_sync_n) begin
     if (!rst_sync_n) begin
       pixel_valid <= 1'b0;
       header_valid <= 1'b0;
       drain_valid <= 1'b0;
+      mbist_start <= 1'b0;
     end else begin
       pixel_valid <= in_pixel_valid;
       header_valid <= in_header_valid;
       drain_valid <= in_drain_valid;
+      mbist_start <= in_mbist_start;
     end
   end
 
@@ -204,6 +210,29 @@
     .gated_clk   (drain_clock)
   );
 
+  // Memory self-test of the four banks
+  logic             bist_enable;
+  logic             bist_write_enable;
+  logic             bist_read_enable;
+  logic [BANK_ADDRESS_BITS-1:0] bist_address;
+  logic [31:0]      bist_write_data;
+  logic [3:0][31:0] bank_read_data;
+
+  drz_mbist u_mbist (
+    .clk               (clk),
+    .rst_n             (rst_sync_n),
+    .test_mode         (test_mode),
+    .start             (mbist_start),
+    .bist_enable       (bist_enable),
+    .bist_write_enable (bist_write_enable),
+    .bist_read_enable  (bist_read_enable),
+    .bist_address      (bist_address),
+    .bist_write_data   (bist_write_data),
+    .read_data         (bank_read_data),
+    .done              (out_mbist_done),
+    .fail              (out_mbist_fail)
+  );
+
   // Banks and normalizers
   logic [3:0] bank_overflow;
 
@@ -211,15 +240,22 @@
     logic [31:0] drained_word;
 
     drz_bank_acc u_bank_acc (
-      .clk          (clk),
-      .rst_n        (rst_sync_n),
-      .address      (bank_address[bank]),
-      .weight       (bank_weight[bank]),
-      .value        (bank_value[bank]),
-      .accumulate   (bank_accumulate[bank]),
-      .drain        (bank_drain),
-      .drained_word (drained_word),
-      .overflow     (bank_overflow[bank])
+      .clk                (clk),
+      .rst_n              (rst_sync_n),
+      .address            (bank_address[bank]),
+      .weight             (bank_weight[bank]),
+      .value              (bank_value[bank]),
+      .accumulate         (bank_accumulate[bank]),
+      .drain              (bank_drain),
+      .drained_word       (drained_word),
+      .overflow           (bank_overflow[bank]),
+      .bist_enable        (bist_enable),
+      .bist_write_enable  (bist_write_enable),
+      .bist_write_address (bist_address),
+      .bist_write_data    (bist_write_data),
+      .bist_read_enable   (bist_read_enable),
+      .bist_read_address  (bist_address),
+      .read_data          (bank_read_data[bank])
     );
 
     drz_normalizer u_normalizer (
diff -ruN a/rtl/drz_bank_acc.sv b/rtl/drz_bank_acc.sv
--- a/rtl/drz_bank_acc.sv
+++ b/rtl/drz_bank_acc.sv
@@ -17,7 +17,15 @@
   input  logic        accumulate,
   input  logic        drain,
   output logic [31:0] drained_word,
-  output logic        overflow
+  output logic        overflow,
+
+  input  logic        bist_enable,
+  input  logic        bist_write_enable,
+  input  logic [BANK_ADDRESS_BITS-1:0] bist_write_address,
+  input  logic [31:0] bist_write_data,
+  input  logic        bist_read_enable,
+  input  logic [BANK_ADDRESS_BITS-1:0] bist_read_address,
+  output logic [31:0] read_data
 );
 
   // Memory ports
@@ -38,7 +46,6 @@
   logic [17:0] write_value;
   logic        write_accumulate;
   logic        write_drain;
-  logic [31:0] read_data;
 
   // Writes sampled at the last two edges
   logic [BANK_ADDRESS_BITS-1:0] newer_address;
@@ -49,13 +56,19 @@
   logic        older_hit;
 
   drz_sram_1024x32 u_sram (
-    .clk           (clk),
-    .write_enable  (write_enable),
-    .write_address (write_address),
-    .write_data    (write_data),
-    .read_enable   (accumulate || drain),
-    .read_address  (address),
-    .read_data     (sram_read_data)
+    .clk                (clk),
+    .write_enable       (write_enable),
+    .write_address      (write_address),
+    .write_data         (write_data),
+    .read_enable        (accumulate || drain),
+    .read_address       (address),
+    .read_data          (sram_read_data),
+    .bist_enable        (bist_enable),
+    .bist_write_enable  (bist_write_enable),
+    .bist_write_address (bist_write_address),
+    .bist_write_data    (bist_write_data),
+    .bist_read_enable   (bist_read_enable),
+    .bist_read_address  (bist_read_address)
   );
 
   // Op pipeline
@@ -82,7 +95,8 @@
     end
   end
 
-  // Read-data register, straight from the macro pins
+  // Read-data register, straight from the macro pins. The self-test
+  // compares its output, so B_DOUT keeps its one load.
   always_ff @(posedge clk) begin
     read_data <= sram_read_data;
   end
diff -ruN a/rtl/drz_mbist.sv b/rtl/drz_mbist.sv
--- a/rtl/drz_mbist.sv
+++ b/rtl/drz_mbist.sv
@@ -1,13 +1,15 @@
 // Memory self-test of the partition's four bank SRAMs
 //
-// A start runs March C- over the 512 addresses through the macros' test
+// A start runs March C- over every bank address through the macros' test
 // ports, first on a solid background and then on a checkerboard whose phase
 // alternates with the address, with the same address and data on every bank.
 // A read-write element reads address n on one edge and writes it on the next,
 // so no edge reads and writes one address. Each read is compared at the
 // bank's read-data register two edges after the macro takes it, and a
 // mismatch sets that bank's sticky fail flag.
-module drz_mbist (
+module drz_mbist
+  import drz_pkg::*;
+(
   input  logic             clk,
   input  logic             rst_n,
   input  logic             test_mode,
@@ -16,7 +18,7 @@
   output logic             bist_enable,
   output logic             bist_write_enable,
   output logic             bist_read_enable,
-  output logic [8:0]       bist_address,
+  output logic [BANK_ADDRESS_BITS-1:0] bist_address,
   output logic [31:0]      bist_write_data,
 
   input  logic [3:0][31:0] read_data,
@@ -31,11 +33,13 @@
   localparam logic [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
   localparam logic [2:0] ELEMENT_R0 = 3'd5;
 
+  localparam logic [BANK_ADDRESS_BITS-1:0] LAST_ADDRESS = BANK_ADDRESS_BITS'(BANK_DEPTH - 1);
+
   logic       marching;
   logic [2:0] tail;
   logic       checkerboard;
   logic [2:0] element;
-  logic [8:0] address;
+  logic [BANK_ADDRESS_BITS-1:0] address;
   logic       write_phase;
 
   // Element decode
@@ -54,7 +58,7 @@
   assign read_write_element = (element != ELEMENT_W0) && (element != ELEMENT_R0);
   assign descending = (element == ELEMENT_DOWN_R0_W1) || (element == ELEMENT_DOWN_R1_W0);
   assign next_descending = (element == ELEMENT_UP_R1_W0) || (element == ELEMENT_DOWN_R0_W1);
-  assign last_address = descending ? (address == 9'd0) : (address == 9'd511);
+  assign last_address = descending ? (address == '0) : (address == LAST_ADDRESS);
   assign address_done = !read_write_element || write_phase;
   assign element_done = address_done && last_address;
   assign march_done = element_done && (element == ELEMENT_R0) && checkerboard;
@@ -73,14 +77,14 @@
       marching <= 1'b0;
       checkerboard <= 1'b0;
       element <= ELEMENT_W0;
-      address <= 9'd0;
+      address <= '0;
       write_phase <= 1'b0;
     end else if (launch) begin
       marching <= 1'b1;
     end else if (marching) begin
       write_phase <= read_write_element && !write_phase;
       if (element_done) begin
-        address <= {9{next_descending}};
+        address <= {BANK_ADDRESS_BITS{next_descending}};
         if (element == ELEMENT_R0) begin
           element <= ELEMENT_W0;
           checkerboard <= !checkerboard;
@@ -90,9 +94,9 @@
         end
       end else if (address_done) begin
         if (descending) begin
-          address <= address - 9'd1;
+          address <= address - BANK_ADDRESS_BITS'(1);
         end else begin
-          address <= address + 9'd1;
+          address <= address + BANK_ADDRESS_BITS'(1);
         end
       end
     end
@@ -116,7 +120,7 @@
   logic       enable;
   logic       write_enable;
   logic       read_enable;
-  logic [8:0] port_address;
+  logic [BANK_ADDRESS_BITS-1:0] port_address;
   logic       even_bits;
   logic       odd_bits;
 
@@ -140,7 +144,7 @@
   // it while the write enable is low.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      port_address <= 9'd0;
+      port_address <= '0;
       even_bits <= 1'b0;
       odd_bits <= 1'b0;
     end else begin
diff -ruN a/rtl/drz_out.sv b/rtl/drz_out.sv
--- a/rtl/drz_out.sv
+++ b/rtl/drz_out.sv
@@ -8,11 +8,15 @@
   input  logic [3:0][63:0] band_pixels,
   input  logic [3:0][3:0]  band_holes,
   input  logic [3:0]       band_overflow,
+  input  logic [3:0]       band_mbist_done,
+  input  logic [3:0][3:0]  band_mbist_fail,
 
   output logic             m_axis_tvalid,
   output logic [255:0]     m_axis_tdata,
   output logic [15:0]      m_axis_tuser,
-  output logic [3:0]       overflow_event
+  output logic [3:0]       overflow_event,
+  output logic [3:0]       mbist_done,
+  output logic [3:0][3:0]  mbist_fail
 );
 
   // Beat valid
@@ -61,9 +65,25 @@
       end
     end
 
+    // Self-test flags, on their way to the register file
+    logic       done;
+    logic [3:0] fail;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        done <= 1'b0;
+        fail <= 4'd0;
+      end else begin
+        done <= band_mbist_done[band];
+        fail <= band_mbist_fail[band];
+      end
+    end
+
     assign m_axis_tdata[64*band +: 64] = quad;
     assign m_axis_tuser[4*band +: 4] = holes;
     assign overflow_event[band] = overflow;
+    assign mbist_done[band] = done;
+    assign mbist_fail[band] = fail;
   end
 
 endmodule
diff -ruN a/rtl/drz_regs.sv b/rtl/drz_regs.sv
--- a/rtl/drz_regs.sv
+++ b/rtl/drz_regs.sv
@@ -28,12 +28,20 @@
   input  logic        framing_error_event,
   input  logic        frame_done_event,
   input  logic        tile_drained_event,
-  input  logic [3:0]  overflow_event
+  input  logic [3:0]  overflow_event,
+
+  input  logic        sequencer_mbist_ready,
+  input  logic        sweep_running,
+  input  logic [3:0]  band_mbist_done,
+  input  logic [3:0][3:0] band_mbist_fail,
+  output logic        mbist_hold,
+  output logic        mbist_begin,
+  output logic        mbist_clear
 );
 
-  // ID[15:8] is the tile variant: 0 for the 64 x 32 tile of releases 1.0
-  // to 1.3, 1 for the 64 x 64 tile, which came with release 1.4.
-  localparam logic [31:0] BLOCK_ID = TILE_HEIGHT == 64 ? 32'h445A_0104 : 32'h445A_0003;
+  // ID[15:8] is the tile variant (1 for the 64 x 64 tile) and ID[7:0] the
+  // release, 6 for the 64 x 64 tile with the memory self-test.
+  localparam logic [31:0] BLOCK_ID = 32'h445A_0106;
 
   localparam logic [6:0] ADDRESS_ID = 7'd0;
   localparam logic [6:0] ADDRESS_CONTROL = 7'd1;
@@ -43,6 +51,8 @@
   localparam logic [6:0] ADDRESS_TILE_COUNT = 7'd5;
   localparam logic [6:0] ADDRESS_FRAME_COUNT = 7'd6;
   localparam logic [6:0] ADDRESS_ABORT_COUNT = 7'd7;
+  localparam logic [6:0] ADDRESS_MBIST_CONTROL = 7'd8;
+  localparam logic [6:0] ADDRESS_MBIST_STATUS = 7'd9;
 
   // Request synchronizer and edge detector
   // The synchronizer has no reset, so it keeps following the request while
@@ -185,6 +195,91 @@
     end
   end
 
+  // Memory self-test
+  // A taken start waits until the sequencer is idle, begins the run in all
+  // four partitions on one edge and, when all four are done, asks for the
+  // closing clear. Done rises on the edge after that sweep's last issue.
+  typedef enum logic [1:0] {
+    MBIST_IDLE,
+    MBIST_WAIT,
+    MBIST_RUN,
+    MBIST_CLEAR
+  } mbist_state_t;
+
+  mbist_state_t mbist_state;
+  logic         mbist_busy;
+  logic         mbist_start_write;
+  logic         mbist_refuse;
+  logic         mbist_status_write;
+  logic         mbist_done;
+  logic         mbist_refused;
+  logic [15:0]  mbist_map;
+  logic         bands_done;
+  logic         bands_done_history;
+
+  assign mbist_busy = (mbist_state != MBIST_IDLE);
+  assign mbist_start_write = write_access & (ring_address == ADDRESS_MBIST_CONTROL) & ring_write_data[0];
+  assign mbist_refuse = config_enable | tile_in_progress | mbist_busy;
+  assign mbist_status_write = write_access & (ring_address == ADDRESS_MBIST_STATUS);
+  assign bands_done = &band_mbist_done;
+
+  // The bands' done flags stay high from the end of one run until the bands
+  // see the next start, so a run ends on their rising edge.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mbist_state <= MBIST_IDLE;
+      mbist_done <= 1'b0;
+      bands_done_history <= 1'b0;
+    end else begin
+      bands_done_history <= bands_done;
+      case (mbist_state)
+        MBIST_IDLE: begin
+          if (mbist_start_write && !mbist_refuse) begin
+            mbist_state <= MBIST_WAIT;
+            mbist_done <= 1'b0;
+          end
+        end
+
+        MBIST_WAIT: begin
+          if (sequencer_mbist_ready) begin
+            mbist_state <= MBIST_RUN;
+          end
+        end
+
+        MBIST_RUN: begin
+          if (bands_done && !bands_done_history) begin
+            mbist_state <= MBIST_CLEAR;
+          end
+        end
+
+        MBIST_CLEAR: begin
+          if (!sweep_running) begin
+            mbist_state <= MBIST_IDLE;
+            mbist_done <= 1'b1;
+          end
+        end
+      endcase
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mbist_refused <= 1'b0;
+    end else begin
+      mbist_refused <= (mbist_refused & ~(mbist_status_write & ring_write_data[3])) | (mbist_start_write & mbist_refuse);
+    end
+  end
+
+  // The bands hold their fail flags until the next start, so the map is
+  // theirs, shown from done on.
+  assign mbist_map = {16{mbist_done}} & band_mbist_fail;
+
+  // The hold lasts through the closing clear, so s_axis_tready rises only
+  // on the edge after done.
+  assign mbist_hold = mbist_busy;
+  assign mbist_begin = (mbist_state == MBIST_WAIT) & sequencer_mbist_ready;
+  assign mbist_clear = (mbist_state == MBIST_RUN) & bands_done & ~bands_done_history;
+
   // Read data register
   // No reset clears it, so a core reset never changes it while the ring node
   // samples it.
@@ -193,15 +288,16 @@
 
   always_comb begin
     case (ring_address)
-      ADDRESS_ID:          read_value = BLOCK_ID;
-      ADDRESS_CONTROL:     read_value = {31'd0, config_enable};
-      ADDRESS_FRAME_SIZE:  read_value = {16'd0, config_height, config_width};
-      ADDRESS_FRAMES:      read_value = {27'd0, config_frames};
-      ADDRESS_STATUS:      read_value = {23'd0, tile_in_progress, overflow, 3'd0, framing_error};
-      ADDRESS_TILE_COUNT:  read_value = {16'd0, tile_count};
-      ADDRESS_FRAME_COUNT: read_value = {16'd0, frame_count};
-      ADDRESS_ABORT_COUNT: read_value = {16'd0, abort_count};
-      default:             read_value = 32'd0;
+      ADDRESS_ID:           read_value = BLOCK_ID;
+      ADDRESS_CONTROL:      read_value = {31'd0, config_enable};
+      ADDRESS_FRAME_SIZE:   read_value = {16'd0, config_height, config_width};
+      ADDRESS_FRAMES:       read_value = {27'd0, config_frames};
+      ADDRESS_STATUS:       read_value = {23'd0, tile_in_progress, overflow, 3'd0, framing_error};
+      ADDRESS_TILE_COUNT:   read_value = {16'd0, tile_count};
+      ADDRESS_FRAME_COUNT:  read_value = {16'd0, frame_count};
+      ADDRESS_ABORT_COUNT:  read_value = {16'd0, abort_count};
+      ADDRESS_MBIST_STATUS: read_value = {12'd0, mbist_map, mbist_refused, |mbist_map, mbist_done, mbist_busy};
+      default:              read_value = 32'd0;
     endcase
   end
 
diff -ruN a/rtl/drz_sequencer.sv b/rtl/drz_sequencer.sv
--- a/rtl/drz_sequencer.sv
+++ b/rtl/drz_sequencer.sv
@@ -6,7 +6,8 @@
 // after a tile's last pixel beat or a framing error. Then one drain op is
 // issued for every bank address, with output at the end of a tile and as a
 // clear after an error or a reset, and the sequencer goes back to searching
-// for a tile start.
+// for a tile start. A memory self-test holds the search, and its closing
+// clear is the abort's.
 module drz_sequencer
   import drz_pkg::*;
 (
@@ -24,6 +25,11 @@
   input  logic [7:0] config_height,
   input  logic [4:0] config_frames,
 
+  input  logic       mbist_hold,
+  input  logic       mbist_clear,
+  output logic       sweep_running,
+  output logic       mbist_ready,
+
   output logic       command_pixel_valid,
   output logic       command_first_column,
   output logic       command_first_row,
@@ -154,12 +160,12 @@
         if (sweep_address == SWEEP_LAST) begin
           state_next = STATE_SEARCH;
           tile_drained_next = sweep_emit;
-          ready_next = active_enable;
+          ready_next = active_enable && !mbist_hold;
         end
       end
 
       STATE_SEARCH: begin
-        ready_next = active_enable;
+        ready_next = active_enable && !mbist_hold;
         if (accept) begin
           if (s_axis_tuser) begin
             header_valid_next = 1'b1;
@@ -241,6 +247,15 @@
         end
       end
     endcase
+
+    // Closing clear of a self-test run, the same sweep as after an abort
+    if (mbist_clear) begin
+      state_next = STATE_SWEEP;
+      sweep_emit_next = 1'b0;
+      sweep_address_next = '0;
+      expect_header_next = 1'b0;
+      ready_next = 1'b0;
+    end
   end
 
   // Sequencer state
@@ -325,7 +340,29 @@
     end
   end
 
+  // Drain ops in flight
+  // The last op of a sweep leaves the partitions and then m_axis_tvalid 19
+  // edges after the command register takes it.
+  localparam logic [4:0] DRAIN_FLIGHT_CYCLES = 5'd19;
+
+  logic [4:0] drain_flight;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drain_flight <= 5'd0;
+    end else if (drain_valid_next) begin
+      drain_flight <= DRAIN_FLIGHT_CYCLES;
+    end else if (drain_flight != 5'd0) begin
+      drain_flight <= drain_flight - 5'd1;
+    end
+  end
+
   assign s_axis_tready = ready;
   assign tile_in_progress = (state == STATE_TILE);
 
+  // A self-test run may begin once no sweep runs, no drain op is left in
+  // flight and no beat can be accepted on its edge.
+  assign sweep_running = (state == STATE_WAIT) || (state == STATE_SWEEP);
+  assign mbist_ready = (state == STATE_SEARCH) && (drain_flight == 5'd0) && !ready;
+
 endmodule
diff -ruN a/rtl/drz_stream_in.sv b/rtl/drz_stream_in.sv
--- a/rtl/drz_stream_in.sv
+++ b/rtl/drz_stream_in.sv
@@ -14,6 +14,7 @@
   input  logic             command_drain_valid,
   input  logic             command_drain_emit,
   input  logic [BANK_ADDRESS_BITS-1:0] command_drain_address,
+  input  logic             command_mbist_start,
 
   output logic [3:0][15:0] band_data,
   output logic [3:0]       band_pixel_valid,
@@ -23,7 +24,8 @@
   output logic [3:0][2:0]  band_header_index,
   output logic [3:0]       band_drain_valid,
   output logic [3:0]       band_drain_emit,
-  output logic [3:0][BANK_ADDRESS_BITS-1:0] band_drain_address
+  output logic [3:0][BANK_ADDRESS_BITS-1:0] band_drain_address,
+  output logic [3:0]       band_mbist_start
 );
 
   // Input register at the west pins
@@ -44,6 +46,7 @@
     logic        drain_valid;
     logic        drain_emit;
     logic [BANK_ADDRESS_BITS-1:0] drain_address;
+    logic        mbist_start;
 
     always_ff @(posedge clk) begin
       data <= input_data[16*band +: 16];
@@ -59,6 +62,7 @@
         drain_valid <= 1'b0;
         drain_emit <= 1'b0;
         drain_address <= '0;
+        mbist_start <= 1'b0;
       end else begin
         pixel_valid <= command_pixel_valid;
         first_column <= command_first_column;
@@ -68,6 +72,7 @@
         drain_valid <= command_drain_valid;
         drain_emit <= command_drain_emit;
         drain_address <= command_drain_address;
+        mbist_start <= command_mbist_start;
       end
     end
 
@@ -80,6 +85,7 @@
     assign band_drain_valid[band] = drain_valid;
     assign band_drain_emit[band] = drain_emit;
     assign band_drain_address[band] = drain_address;
+    assign band_mbist_start[band] = mbist_start;
   end
 
 endmodule
diff -ruN a/rtl/drz_top.sv b/rtl/drz_top.sv
--- a/rtl/drz_top.sv
+++ b/rtl/drz_top.sv
@@ -58,6 +58,12 @@
   logic       frame_done_event;
   logic       tile_drained_event;
 
+  logic       mbist_hold;
+  logic       mbist_begin;
+  logic       mbist_clear;
+  logic       sweep_running;
+  logic       sequencer_mbist_ready;
+
   drz_sequencer u_sequencer (
     .clk                   (clk),
     .rst_n                 (core_rst_n),
@@ -70,6 +76,10 @@
     .config_width          (config_width),
     .config_height         (config_height),
     .config_frames         (config_frames),
+    .mbist_hold            (mbist_hold),
+    .mbist_clear           (mbist_clear),
+    .sweep_running         (sweep_running),
+    .mbist_ready           (sequencer_mbist_ready),
     .command_pixel_valid   (command_pixel_valid),
     .command_first_column  (command_first_column),
     .command_first_row     (command_first_row),
@@ -94,6 +104,7 @@
   logic [3:0]       band_drain_valid;
   logic [3:0]       band_drain_emit;
   logic [3:0][BANK_ADDRESS_BITS-1:0] band_drain_address;
+  logic [3:0]       band_mbist_start;
 
   drz_stream_in u_stream_in (
     .clk                   (clk),
@@ -107,6 +118,7 @@
     .command_drain_valid   (command_drain_valid),
     .command_drain_emit    (command_drain_emit),
     .command_drain_address (command_drain_address),
+    .command_mbist_start   (mbist_begin),
     .band_data             (band_data),
     .band_pixel_valid      (band_pixel_valid),
     .band_first_column     (band_first_column),
@@ -115,7 +127,8 @@
     .band_header_index     (band_header_index),
     .band_drain_valid      (band_drain_valid),
     .band_drain_emit       (band_drain_emit),
-    .band_drain_address    (band_drain_address)
+    .band_drain_address    (band_drain_address),
+    .band_mbist_start      (band_mbist_start)
   );
 
   // Band partitions, north to south
@@ -123,6 +136,8 @@
   logic [3:0][63:0] band_pixels;
   logic [3:0][3:0]  band_holes;
   logic [3:0]       band_overflow;
+  logic [3:0]       band_mbist_done;
+  logic [3:0][3:0]  band_mbist_fail;
 
   drz_band u_band0 (
     .clk              (clk),
@@ -136,6 +151,7 @@
     .in_drain_valid   (band_drain_valid[0]),
     .in_drain_emit    (band_drain_emit[0]),
     .in_drain_address (band_drain_address[0]),
+    .in_mbist_start   (band_mbist_start[0]),
     .scan_en          (scan_en),
     .test_mode        (test_mode),
     .scan_in          (scan_in[0 +: BAND_CHAINS]),
@@ -143,6 +159,8 @@
     .out_pixels       (band_pixels[0]),
     .out_holes        (band_holes[0]),
     .out_overflow     (band_overflow[0]),
+    .out_mbist_done   (band_mbist_done[0]),
+    .out_mbist_fail   (band_mbist_fail[0]),
     .scan_out         (scan_out[0 +: BAND_CHAINS])
   );
 
@@ -158,6 +176,7 @@
     .in_drain_valid   (band_drain_valid[1]),
     .in_drain_emit    (band_drain_emit[1]),
     .in_drain_address (band_drain_address[1]),
+    .in_mbist_start   (band_mbist_start[1]),
     .scan_en          (scan_en),
     .test_mode        (test_mode),
     .scan_in          (scan_in[BAND_CHAINS +: BAND_CHAINS]),
@@ -165,6 +184,8 @@
     .out_pixels       (band_pixels[1]),
     .out_holes        (band_holes[1]),
     .out_overflow     (band_overflow[1]),
+    .out_mbist_done   (band_mbist_done[1]),
+    .out_mbist_fail   (band_mbist_fail[1]),
     .scan_out         (scan_out[BAND_CHAINS +: BAND_CHAINS])
   );
 
@@ -180,6 +201,7 @@
     .in_drain_valid   (band_drain_valid[2]),
     .in_drain_emit    (band_drain_emit[2]),
     .in_drain_address (band_drain_address[2]),
+    .in_mbist_start   (band_mbist_start[2]),
     .scan_en          (scan_en),
     .test_mode        (test_mode),
     .scan_in          (scan_in[2*BAND_CHAINS +: BAND_CHAINS]),
@@ -187,6 +209,8 @@
     .out_pixels       (band_pixels[2]),
     .out_holes        (band_holes[2]),
     .out_overflow     (band_overflow[2]),
+    .out_mbist_done   (band_mbist_done[2]),
+    .out_mbist_fail   (band_mbist_fail[2]),
     .scan_out         (scan_out[2*BAND_CHAINS +: BAND_CHAINS])
   );
 
@@ -202,6 +226,7 @@
     .in_drain_valid   (band_drain_valid[3]),
     .in_drain_emit    (band_drain_emit[3]),
     .in_drain_address (band_drain_address[3]),
+    .in_mbist_start   (band_mbist_start[3]),
     .scan_en          (scan_en),
     .test_mode        (test_mode),
     .scan_in          (scan_in[3*BAND_CHAINS +: BAND_CHAINS]),
@@ -209,24 +234,32 @@
     .out_pixels       (band_pixels[3]),
     .out_holes        (band_holes[3]),
     .out_overflow     (band_overflow[3]),
+    .out_mbist_done   (band_mbist_done[3]),
+    .out_mbist_fail   (band_mbist_fail[3]),
     .scan_out         (scan_out[3*BAND_CHAINS +: BAND_CHAINS])
   );
 
   // Output registers
-  logic [3:0] overflow_event;
+  logic [3:0]      overflow_event;
+  logic [3:0]      mbist_done;
+  logic [3:0][3:0] mbist_fail;
 
   drz_out u_out (
-    .clk            (clk),
-    .rst_n          (core_rst_n),
-    .scan_en        (scan_en),
-    .band_valid     (band_valid),
-    .band_pixels    (band_pixels),
-    .band_holes     (band_holes),
-    .band_overflow  (band_overflow),
-    .m_axis_tvalid  (m_axis_tvalid),
-    .m_axis_tdata   (m_axis_tdata),
-    .m_axis_tuser   (m_axis_tuser),
-    .overflow_event (overflow_event)
+    .clk             (clk),
+    .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
+    .band_valid      (band_valid),
+    .band_pixels     (band_pixels),
+    .band_holes      (band_holes),
+    .band_overflow   (band_overflow),
+    .band_mbist_done (band_mbist_done),
+    .band_mbist_fail (band_mbist_fail),
+    .m_axis_tvalid   (m_axis_tvalid),
+    .m_axis_tdata    (m_axis_tdata),
+    .m_axis_tuser    (m_axis_tuser),
+    .overflow_event  (overflow_event),
+    .mbist_done      (mbist_done),
+    .mbist_fail      (mbist_fail)
   );
 
   // Register ring
@@ -256,24 +289,31 @@
   );
 
   drz_regs u_regs (
-    .clk                 (clk),
-    .rst_n               (core_rst_n),
-    .scan_en             (scan_en),
-    .ring_request        (core_request),
-    .ring_write          (core_write),
-    .ring_address        (core_address),
-    .ring_write_data     (core_write_data),
-    .ring_acknowledge    (core_acknowledge),
-    .ring_read_data      (core_read_data),
-    .config_enable       (config_enable),
-    .config_width        (config_width),
-    .config_height       (config_height),
-    .config_frames       (config_frames),
-    .tile_in_progress    (tile_in_progress),
-    .framing_error_event (framing_error_event),
-    .frame_done_event    (frame_done_event),
-    .tile_drained_event  (tile_drained_event),
-    .overflow_event      (overflow_event)
+    .clk                   (clk),
+    .rst_n                 (core_rst_n),
+    .scan_en               (scan_en),
+    .ring_request          (core_request),
+    .ring_write            (core_write),
+    .ring_address          (core_address),
+    .ring_write_data       (core_write_data),
+    .ring_acknowledge      (core_acknowledge),
+    .ring_read_data        (core_read_data),
+    .config_enable         (config_enable),
+    .config_width          (config_width),
+    .config_height         (config_height),
+    .config_frames         (config_frames),
+    .tile_in_progress      (tile_in_progress),
+    .framing_error_event   (framing_error_event),
+    .frame_done_event      (frame_done_event),
+    .tile_drained_event    (tile_drained_event),
+    .overflow_event        (overflow_event),
+    .sequencer_mbist_ready (sequencer_mbist_ready),
+    .sweep_running         (sweep_running),
+    .band_mbist_done       (mbist_done),
+    .band_mbist_fail       (mbist_fail),
+    .mbist_hold            (mbist_hold),
+    .mbist_begin           (mbist_begin),
+    .mbist_clear           (mbist_clear)
   );
 
   // The flow stitches the top's own chains after placement
diff -ruN a/rtl/ihp/drz_sram_1024x32.sv b/rtl/ihp/drz_sram_1024x32.sv
--- a/rtl/ihp/drz_sram_1024x32.sv
+++ b/rtl/ihp/drz_sram_1024x32.sv
@@ -6,9 +6,18 @@
   input  logic [31:0] write_data,
   input  logic        read_enable,
   input  logic [9:0]  read_address,
-  output logic [31:0] read_data
+  output logic [31:0] read_data,
+
+  input  logic        bist_enable,
+  input  logic        bist_write_enable,
+  input  logic [9:0]  bist_write_address,
+  input  logic [31:0] bist_write_data,
+  input  logic        bist_read_enable,
+  input  logic [9:0]  bist_read_address
 );
 
+  // Both test clocks share the functional clock net, so the macro's clock
+  // multiplexer sees one level on both inputs when a test enable changes.
   RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (write_enable),
@@ -19,14 +28,14 @@
     .A_DLY       (1'b1),
     .A_DOUT      (),
     .A_BM        ({32{1'b1}}),
-    .A_BIST_CLK  (1'b0),
-    .A_BIST_EN   (1'b0),
-    .A_BIST_MEN  (1'b0),
-    .A_BIST_WEN  (1'b0),
+    .A_BIST_CLK  (clk),
+    .A_BIST_EN   (bist_enable),
+    .A_BIST_MEN  (bist_write_enable),
+    .A_BIST_WEN  (bist_write_enable),
     .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (10'd0),
-    .A_BIST_DIN  (32'd0),
-    .A_BIST_BM   (32'd0),
+    .A_BIST_ADDR (bist_write_address),
+    .A_BIST_DIN  (bist_write_data),
+    .A_BIST_BM   ({32{1'b1}}),
     .B_CLK       (clk),
     .B_MEN       (read_enable),
     .B_WEN       (1'b0),
@@ -36,12 +45,12 @@
     .B_DLY       (1'b1),
     .B_DOUT      (read_data),
     .B_BM        (32'd0),
-    .B_BIST_CLK  (1'b0),
-    .B_BIST_EN   (1'b0),
-    .B_BIST_MEN  (1'b0),
+    .B_BIST_CLK  (clk),
+    .B_BIST_EN   (bist_enable),
+    .B_BIST_MEN  (bist_read_enable),
     .B_BIST_WEN  (1'b0),
-    .B_BIST_REN  (1'b0),
-    .B_BIST_ADDR (10'd0),
+    .B_BIST_REN  (bist_read_enable),
+    .B_BIST_ADDR (bist_read_address),
     .B_BIST_DIN  (32'd0),
     .B_BIST_BM   (32'd0)
   );
