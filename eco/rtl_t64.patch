diff --git a/rtl/drz_band.sv b/rtl/drz_band.sv
index 3a3f615..6e3c51f 100644
--- a/rtl/drz_band.sv
+++ b/rtl/drz_band.sv
@@ -2,7 +2,7 @@
 //
 // Pixels flow from the input register through the coordinate generator, the
 // overlap unit and the crossbar into four bank accumulators, which add each
-// drop's footprint into the 64x32 tile. A drain op takes the same path to the
+// drop's footprint into the output tile. A drain op takes the same path to the
 // banks, reads and clears one quad, and the four normalizers turn it into
 // output pixels.
 module drz_band
@@ -18,7 +18,7 @@ module drz_band
   input  logic [2:0]  in_header_index,
   input  logic        in_drain_valid,
   input  logic        in_drain_emit,
-  input  logic [8:0]  in_drain_address,
+  input  logic [BANK_ADDRESS_BITS-1:0] in_drain_address,
   input  logic        scan_en,
   input  logic        test_mode,
   input  logic [7:0]  scan_in,
@@ -50,7 +50,7 @@ module drz_band
   logic [2:0]  header_index;
   logic        drain_valid;
   logic        drain_emit;
-  logic [8:0]  drain_address;
+  logic [BANK_ADDRESS_BITS-1:0] drain_address;
 
   always_ff @(posedge clk or negedge rst_sync_n) begin
     if (!rst_sync_n) begin
@@ -119,7 +119,7 @@ module drz_band
 
   always_ff @(posedge clk) begin
     if (drain_valid) begin
-      op_sample <= {4'b0, drain_address};
+      op_sample <= 13'(drain_address);
     end else begin
       op_sample <= data[12:0];
     end
@@ -132,7 +132,7 @@ module drz_band
   logic [3:0][5:0]  cell_weight;
   logic [3:0][17:0] cell_value;
   logic [5:0]       tile_column;
-  logic [4:0]       tile_row;
+  logic [QUAD_ROW_BITS:0] tile_row;
 
   drz_overlap u_overlap (
     .clk              (clk),
@@ -154,7 +154,7 @@ module drz_band
   );
 
   // Crossbar
-  logic [3:0][8:0]  bank_address;
+  logic [3:0][BANK_ADDRESS_BITS-1:0] bank_address;
   logic [3:0][5:0]  bank_weight;
   logic [3:0][17:0] bank_value;
   logic [3:0]       bank_accumulate;
diff --git a/rtl/drz_bank_acc.sv b/rtl/drz_bank_acc.sv
index e1a2bb8..251322f 100644
--- a/rtl/drz_bank_acc.sv
+++ b/rtl/drz_bank_acc.sv
@@ -11,7 +11,7 @@ module drz_bank_acc
 (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic [8:0]  address,
+  input  logic [BANK_ADDRESS_BITS-1:0] address,
   input  logic [5:0]  weight,
   input  logic [17:0] value,
   input  logic        accumulate,
@@ -26,14 +26,14 @@ module drz_bank_acc
   logic [31:0] write_data;
 
   // Op one edge after the crossbar register, while the SRAM reads
-  logic [8:0]  read_address;
+  logic [BANK_ADDRESS_BITS-1:0] read_address;
   logic [5:0]  read_weight;
   logic [17:0] read_value;
   logic        read_accumulate;
   logic        read_drain;
 
   // Op at the read-data register, while the write pins are driven
-  logic [8:0]  write_address;
+  logic [BANK_ADDRESS_BITS-1:0] write_address;
   logic [5:0]  write_weight;
   logic [17:0] write_value;
   logic        write_accumulate;
@@ -41,14 +41,14 @@ module drz_bank_acc
   logic [31:0] read_data;
 
   // Writes sampled at the last two edges
-  logic [8:0]  newer_address;
+  logic [BANK_ADDRESS_BITS-1:0] newer_address;
   logic [31:0] newer_word;
   logic        newer_valid;
   logic [31:0] older_word;
   logic        newer_hit;
   logic        older_hit;
 
-  drz_sram_512x32 u_sram (
+  drz_sram_1024x32 u_sram (
     .clk           (clk),
     .write_enable  (write_enable),
     .write_address (write_address),
diff --git a/rtl/drz_crossbar.sv b/rtl/drz_crossbar.sv
index e11e35b..ae06845 100644
--- a/rtl/drz_crossbar.sv
+++ b/rtl/drz_crossbar.sv
@@ -1,5 +1,7 @@
 // Crossbar from footprint cells to the four parity banks
-module drz_crossbar (
+module drz_crossbar
+  import drz_pkg::*;
+(
   input  logic             clk,
   input  logic             rst_n,
   input  logic             cell_pixel_valid,
@@ -8,8 +10,8 @@ module drz_crossbar (
   input  logic [3:0][5:0]  cell_weight,
   input  logic [3:0][17:0] cell_value,
   input  logic [5:0]       tile_column,
-  input  logic [4:0]       tile_row,
-  output logic [3:0][8:0]  bank_address,
+  input  logic [QUAD_ROW_BITS:0] tile_row,
+  output logic [3:0][BANK_ADDRESS_BITS-1:0] bank_address,
   output logic [3:0][5:0]  bank_weight,
   output logic [3:0][17:0] bank_value,
   output logic [3:0]       bank_accumulate,
@@ -18,23 +20,23 @@ module drz_crossbar (
 );
 
   // Even banks take the cell one step on when the footprint starts odd
-  logic [4:0] even_column;
-  logic [3:0] even_row;
+  logic [QUAD_COLUMN_BITS-1:0] even_column;
+  logic [QUAD_ROW_BITS-1:0]    even_row;
 
-  assign even_column = tile_column[5:1] + 5'(tile_column[0]);
-  assign even_row = tile_row[4:1] + 4'(tile_row[0]);
+  assign even_column = tile_column[QUAD_COLUMN_BITS:1] + QUAD_COLUMN_BITS'(tile_column[0]);
+  assign even_row = tile_row[QUAD_ROW_BITS:1] + QUAD_ROW_BITS'(tile_row[0]);
 
   for (genvar bank = 0; bank < 4; bank++) begin : g_bank
     localparam int ODD_COLUMN = bank % 2;
     localparam int ODD_ROW = bank / 2;
 
     logic [1:0] source;
-    logic [4:0] column_address;
-    logic [3:0] row_address;
+    logic [QUAD_COLUMN_BITS-1:0] column_address;
+    logic [QUAD_ROW_BITS-1:0]    row_address;
 
     assign source = {tile_row[0] ^ 1'(ODD_ROW), tile_column[0] ^ 1'(ODD_COLUMN)};
-    assign column_address = ODD_COLUMN == 1 ? tile_column[5:1] : even_column;
-    assign row_address = ODD_ROW == 1 ? tile_row[4:1] : even_row;
+    assign column_address = ODD_COLUMN == 1 ? tile_column[QUAD_COLUMN_BITS:1] : even_column;
+    assign row_address = ODD_ROW == 1 ? tile_row[QUAD_ROW_BITS:1] : even_row;
 
     always_ff @(posedge clk) begin
       bank_address[bank] <= {row_address, column_address};
diff --git a/rtl/drz_overlap.sv b/rtl/drz_overlap.sv
index d970c8b..6d8c732 100644
--- a/rtl/drz_overlap.sv
+++ b/rtl/drz_overlap.sv
@@ -23,7 +23,7 @@ module drz_overlap
   output logic [3:0][5:0]          cell_weight,
   output logic [3:0][17:0]         cell_value,
   output logic [5:0]               tile_column,
-  output logic [4:0]               tile_row
+  output logic [QUAD_ROW_BITS:0]   tile_row
 );
 
   localparam int AXIS_WIDTH = FRAC_BITS + 1;
@@ -83,7 +83,7 @@ module drz_overlap
   logic [11:0]           pixel_4;
   logic [5:0]            frame_weight_4;
   logic [5:0]            tile_column_4;
-  logic [4:0]            tile_row_4;
+  logic [QUAD_ROW_BITS:0] tile_row_4;
 
   always_ff @(posedge clk) begin
     axis_x0 <= inside_x[0] ? AXIS_WIDTH'(2 ** FRAC_BITS) - AXIS_WIDTH'(fraction_x) : '0;
@@ -98,11 +98,11 @@ module drz_overlap
   // crossbar looks for the cell, so all four banks get quad k
   always_ff @(posedge clk) begin
     if (drain_valid) begin
-      tile_column_4 <= {sample[4:0], 1'b0};
-      tile_row_4 <= {sample[8:5], 1'b0};
+      tile_column_4 <= {sample[QUAD_COLUMN_BITS-1:0], 1'b0};
+      tile_row_4 <= {sample[BANK_ADDRESS_BITS-1:QUAD_COLUMN_BITS], 1'b0};
     end else begin
       tile_column_4 <= integer_x[5:0];
-      tile_row_4 <= integer_y[4:0];
+      tile_row_4 <= integer_y[QUAD_ROW_BITS:0];
     end
   end
 
@@ -110,10 +110,10 @@ module drz_overlap
   logic [11:0] pixel_5;
   logic [5:0]  frame_weight_5;
   logic [5:0]  tile_column_5;
-  logic [4:0]  tile_row_5;
+  logic [QUAD_ROW_BITS:0] tile_row_5;
   logic [11:0] pixel_6;
   logic [5:0]  tile_column_6;
-  logic [4:0]  tile_row_6;
+  logic [QUAD_ROW_BITS:0] tile_row_6;
 
   always_ff @(posedge clk) begin
     pixel_5 <= pixel_4;
diff --git a/rtl/drz_pkg.sv b/rtl/drz_pkg.sv
index b7a9376..e2e3e22 100644
--- a/rtl/drz_pkg.sv
+++ b/rtl/drz_pkg.sv
@@ -6,7 +6,18 @@ package drz_pkg;
 
   // Output tile
   localparam int TILE_WIDTH = 64;
-  localparam int TILE_HEIGHT = 32;
+  localparam int TILE_HEIGHT = 64;
+
+  // Banks: each holds one cell of every 2 x 2 quad of the tile, at address
+  // {quad row, quad column}
+  localparam int BANK_DEPTH = TILE_WIDTH * TILE_HEIGHT / 4;
+  localparam int BANK_ADDRESS_BITS = $clog2(BANK_DEPTH);
+  localparam int QUAD_COLUMN_BITS = $clog2(TILE_WIDTH / 2);
+  localparam int QUAD_ROW_BITS = BANK_ADDRESS_BITS - QUAD_COLUMN_BITS;
+
+  // Patch after reset: half the tile in each axis and a halo of two
+  localparam int PATCH_WIDTH = TILE_WIDTH / 2 + 2;
+  localparam int PATCH_HEIGHT = TILE_HEIGHT / 2 + 2;
 
   // Packed bank word
   localparam int VALUE_BITS = 22;
diff --git a/rtl/drz_regs.sv b/rtl/drz_regs.sv
index 5fe708a..97ec027 100644
--- a/rtl/drz_regs.sv
+++ b/rtl/drz_regs.sv
@@ -5,7 +5,9 @@
 // the acknowledge after the write or the read is done. The acknowledge falls
 // after the request falls. The history flop of the edge detector resets high,
 // so a request that was already high when our reset ended is never acted on.
-module drz_regs (
+module drz_regs
+  import drz_pkg::*;
+(
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
@@ -29,7 +31,9 @@ module drz_regs (
   input  logic [3:0]  overflow_event
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h445A_0003;
+  // ID[15:8] is the tile variant: 0 for the 64 x 32 tile of releases 1.0
+  // to 1.3, 1 for the 64 x 64 tile, which came with release 1.4.
+  localparam logic [31:0] BLOCK_ID = TILE_HEIGHT == 64 ? 32'h445A_0104 : 32'h445A_0003;
 
   localparam logic [6:0] ADDRESS_ID = 7'd0;
   localparam logic [6:0] ADDRESS_CONTROL = 7'd1;
@@ -113,8 +117,8 @@ module drz_regs (
   always_ff @(posedge config_clk or negedge rst_n) begin
     if (!rst_n) begin
       config_enable <= 1'b1;
-      config_width <= 8'd34;
-      config_height <= 8'd18;
+      config_width <= 8'(PATCH_WIDTH);
+      config_height <= 8'(PATCH_HEIGHT);
       config_frames <= 5'd16;
     end else begin
       if (ring_address == ADDRESS_CONTROL) begin
diff --git a/rtl/drz_sequencer.sv b/rtl/drz_sequencer.sv
index 6d3e588..99d281d 100644
--- a/rtl/drz_sequencer.sv
+++ b/rtl/drz_sequencer.sv
@@ -3,10 +3,13 @@
 // We count the accepted beats into headers, pixels, frames and tiles, and turn
 // each beat into a command for the four bands. The command register and
 // s_axis_tready load on the edge that accepts the beat, so ready falls right
-// after a tile's last pixel beat or a framing error. Then 512 drain ops are
-// issued, with output at the end of a tile and as a clear after an error or a
-// reset, and the sequencer goes back to searching for a tile start.
-module drz_sequencer (
+// after a tile's last pixel beat or a framing error. Then one drain op is
+// issued for every bank address, with output at the end of a tile and as a
+// clear after an error or a reset, and the sequencer goes back to searching
+// for a tile start.
+module drz_sequencer
+  import drz_pkg::*;
+(
   input  logic       clk,
   input  logic       rst_n,
 
@@ -28,7 +31,7 @@ module drz_sequencer (
   output logic [2:0] command_header_index,
   output logic       command_drain_valid,
   output logic       command_drain_emit,
-  output logic [8:0] command_drain_address,
+  output logic [BANK_ADDRESS_BITS-1:0] command_drain_address,
 
   output logic       tile_in_progress,
   output logic       framing_error_event,
@@ -45,11 +48,12 @@ module drz_sequencer (
 
   // The bands leave reset through their own synchronizers, which may release
   // a cycle after ours, so the clear sweep starts a few cycles late.
-  localparam logic [8:0] RESET_WAIT_LAST = 9'd3;
+  localparam logic [BANK_ADDRESS_BITS-1:0] RESET_WAIT_LAST = BANK_ADDRESS_BITS'(3);
+  localparam logic [BANK_ADDRESS_BITS-1:0] SWEEP_LAST = BANK_ADDRESS_BITS'(BANK_DEPTH - 1);
 
   state_t     state;
   logic       sweep_emit;
-  logic [8:0] sweep_address;
+  logic [BANK_ADDRESS_BITS-1:0] sweep_address;
   logic       expect_header;
   logic [2:0] header_position;
   logic [7:0] column_remaining;
@@ -66,7 +70,7 @@ module drz_sequencer (
 
   state_t     state_next;
   logic       sweep_emit_next;
-  logic [8:0] sweep_address_next;
+  logic [BANK_ADDRESS_BITS-1:0] sweep_address_next;
   logic       expect_header_next;
   logic [2:0] header_position_next;
   logic [7:0] column_remaining_next;
@@ -136,18 +140,18 @@ module drz_sequencer (
 
     case (state)
       STATE_WAIT: begin
-        sweep_address_next = sweep_address + 9'd1;
+        sweep_address_next = sweep_address + BANK_ADDRESS_BITS'(1);
         if (sweep_address == RESET_WAIT_LAST) begin
           state_next = STATE_SWEEP;
           sweep_emit_next = 1'b0;
-          sweep_address_next = 9'd0;
+          sweep_address_next = '0;
         end
       end
 
       STATE_SWEEP: begin
         drain_valid_next = 1'b1;
-        sweep_address_next = sweep_address + 9'd1;
-        if (sweep_address == 9'd511) begin
+        sweep_address_next = sweep_address + BANK_ADDRESS_BITS'(1);
+        if (sweep_address == SWEEP_LAST) begin
           state_next = STATE_SEARCH;
           tile_drained_next = sweep_emit;
           ready_next = active_enable;
@@ -218,7 +222,7 @@ module drz_sequencer (
                 if (last_frame) begin
                   state_next = STATE_SWEEP;
                   sweep_emit_next = 1'b1;
-                  sweep_address_next = 9'd0;
+                  sweep_address_next = '0;
                   expect_header_next = 1'b0;
                   ready_next = 1'b0;
                 end
@@ -230,7 +234,7 @@ module drz_sequencer (
           if (framing_error_next) begin
             state_next = STATE_SWEEP;
             sweep_emit_next = 1'b0;
-            sweep_address_next = 9'd0;
+            sweep_address_next = '0;
             expect_header_next = 1'b0;
             ready_next = 1'b0;
           end
@@ -244,7 +248,7 @@ module drz_sequencer (
     if (!rst_n) begin
       state <= STATE_WAIT;
       sweep_emit <= 1'b0;
-      sweep_address <= 9'd0;
+      sweep_address <= '0;
       expect_header <= 1'b0;
       header_position <= 3'd0;
       column_remaining <= 8'd0;
@@ -274,8 +278,8 @@ module drz_sequencer (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       active_enable <= 1'b1;
-      active_width <= 8'd34;
-      active_height <= 8'd18;
+      active_width <= 8'(PATCH_WIDTH);
+      active_height <= 8'(PATCH_HEIGHT);
       active_frames <= 5'd16;
     end else if ((state != STATE_TILE) && !tile_start) begin
       active_enable <= config_enable;
@@ -295,7 +299,7 @@ module drz_sequencer (
       command_header_index <= 3'd0;
       command_drain_valid <= 1'b0;
       command_drain_emit <= 1'b0;
-      command_drain_address <= 9'd0;
+      command_drain_address <= '0;
     end else begin
       command_pixel_valid <= pixel_valid_next;
       command_first_column <= first_column;
diff --git a/rtl/drz_stream_in.sv b/rtl/drz_stream_in.sv
index 2a9155d..51899a1 100644
--- a/rtl/drz_stream_in.sv
+++ b/rtl/drz_stream_in.sv
@@ -1,5 +1,7 @@
 // Stream input register and the distribution registers of the four bands
-module drz_stream_in (
+module drz_stream_in
+  import drz_pkg::*;
+(
   input  logic             clk,
   input  logic             rst_n,
   input  logic [63:0]      s_axis_tdata,
@@ -11,7 +13,7 @@ module drz_stream_in (
   input  logic [2:0]       command_header_index,
   input  logic             command_drain_valid,
   input  logic             command_drain_emit,
-  input  logic [8:0]       command_drain_address,
+  input  logic [BANK_ADDRESS_BITS-1:0] command_drain_address,
 
   output logic [3:0][15:0] band_data,
   output logic [3:0]       band_pixel_valid,
@@ -21,7 +23,7 @@ module drz_stream_in (
   output logic [3:0][2:0]  band_header_index,
   output logic [3:0]       band_drain_valid,
   output logic [3:0]       band_drain_emit,
-  output logic [3:0][8:0]  band_drain_address
+  output logic [3:0][BANK_ADDRESS_BITS-1:0] band_drain_address
 );
 
   // Input register at the west pins
@@ -41,7 +43,7 @@ module drz_stream_in (
     logic [2:0]  header_index;
     logic        drain_valid;
     logic        drain_emit;
-    logic [8:0]  drain_address;
+    logic [BANK_ADDRESS_BITS-1:0] drain_address;
 
     always_ff @(posedge clk) begin
       data <= input_data[16*band +: 16];
@@ -56,7 +58,7 @@ module drz_stream_in (
         header_index <= 3'd0;
         drain_valid <= 1'b0;
         drain_emit <= 1'b0;
-        drain_address <= 9'd0;
+        drain_address <= '0;
       end else begin
         pixel_valid <= command_pixel_valid;
         first_column <= command_first_column;
diff --git a/rtl/drz_top.sv b/rtl/drz_top.sv
index e908263..7d87ed3 100644
--- a/rtl/drz_top.sv
+++ b/rtl/drz_top.sv
@@ -51,7 +51,7 @@ module drz_top
   logic [2:0] command_header_index;
   logic       command_drain_valid;
   logic       command_drain_emit;
-  logic [8:0] command_drain_address;
+  logic [BANK_ADDRESS_BITS-1:0] command_drain_address;
 
   logic       tile_in_progress;
   logic       framing_error_event;
@@ -93,7 +93,7 @@ module drz_top
   logic [3:0][2:0]  band_header_index;
   logic [3:0]       band_drain_valid;
   logic [3:0]       band_drain_emit;
-  logic [3:0][8:0]  band_drain_address;
+  logic [3:0][BANK_ADDRESS_BITS-1:0] band_drain_address;
 
   drz_stream_in u_stream_in (
     .clk                   (clk),
diff --git a/rtl/ihp/drz_sram_1024x32.sv b/rtl/ihp/drz_sram_1024x32.sv
new file mode 100644
index 0000000..35591c9
--- /dev/null
+++ b/rtl/ihp/drz_sram_1024x32.sv
@@ -0,0 +1,49 @@
+// Bank memory, IHP SG13G2 two-port 1024x32 (port A write, port B read)
+module drz_sram_1024x32 (
+  input  logic        clk,
+  input  logic        write_enable,
+  input  logic [9:0]  write_address,
+  input  logic [31:0] write_data,
+  input  logic        read_enable,
+  input  logic [9:0]  read_address,
+  output logic [31:0] read_data
+);
+
+  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (write_enable),
+    .A_WEN       (write_enable),
+    .A_REN       (1'b0),
+    .A_ADDR      (write_address),
+    .A_DIN       (write_data),
+    .A_DLY       (1'b1),
+    .A_DOUT      (),
+    .A_BM        ({32{1'b1}}),
+    .A_BIST_CLK  (1'b0),
+    .A_BIST_EN   (1'b0),
+    .A_BIST_MEN  (1'b0),
+    .A_BIST_WEN  (1'b0),
+    .A_BIST_REN  (1'b0),
+    .A_BIST_ADDR (10'd0),
+    .A_BIST_DIN  (32'd0),
+    .A_BIST_BM   (32'd0),
+    .B_CLK       (clk),
+    .B_MEN       (read_enable),
+    .B_WEN       (1'b0),
+    .B_REN       (read_enable),
+    .B_ADDR      (read_address),
+    .B_DIN       (32'd0),
+    .B_DLY       (1'b1),
+    .B_DOUT      (read_data),
+    .B_BM        (32'd0),
+    .B_BIST_CLK  (1'b0),
+    .B_BIST_EN   (1'b0),
+    .B_BIST_MEN  (1'b0),
+    .B_BIST_WEN  (1'b0),
+    .B_BIST_REN  (1'b0),
+    .B_BIST_ADDR (10'd0),
+    .B_BIST_DIN  (32'd0),
+    .B_BIST_BM   (32'd0)
+  );
+
+endmodule
diff --git a/rtl/ihp/drz_sram_512x32.sv b/rtl/ihp/drz_sram_512x32.sv
deleted file mode 100644
index e925c48..0000000
--- a/rtl/ihp/drz_sram_512x32.sv
+++ /dev/null
@@ -1,49 +0,0 @@
-// Bank memory, IHP SG13G2 two-port 512x32 (port A write, port B read)
-module drz_sram_512x32 (
-  input  logic        clk,
-  input  logic        write_enable,
-  input  logic [8:0]  write_address,
-  input  logic [31:0] write_data,
-  input  logic        read_enable,
-  input  logic [8:0]  read_address,
-  output logic [31:0] read_data
-);
-
-  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
-    .A_CLK       (clk),
-    .A_MEN       (write_enable),
-    .A_WEN       (write_enable),
-    .A_REN       (1'b0),
-    .A_ADDR      (write_address),
-    .A_DIN       (write_data),
-    .A_DLY       (1'b1),
-    .A_DOUT      (),
-    .A_BM        ({32{1'b1}}),
-    .A_BIST_CLK  (1'b0),
-    .A_BIST_EN   (1'b0),
-    .A_BIST_MEN  (1'b0),
-    .A_BIST_WEN  (1'b0),
-    .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (9'd0),
-    .A_BIST_DIN  (32'd0),
-    .A_BIST_BM   (32'd0),
-    .B_CLK       (clk),
-    .B_MEN       (read_enable),
-    .B_WEN       (1'b0),
-    .B_REN       (read_enable),
-    .B_ADDR      (read_address),
-    .B_DIN       (32'd0),
-    .B_DLY       (1'b1),
-    .B_DOUT      (read_data),
-    .B_BM        (32'd0),
-    .B_BIST_CLK  (1'b0),
-    .B_BIST_EN   (1'b0),
-    .B_BIST_MEN  (1'b0),
-    .B_BIST_WEN  (1'b0),
-    .B_BIST_REN  (1'b0),
-    .B_BIST_ADDR (9'd0),
-    .B_BIST_DIN  (32'd0),
-    .B_BIST_BM   (32'd0)
-  );
-
-endmodule
