--- a/rtl/drz_regs.sv
+++ b/rtl/drz_regs.sv
@@ -29,7 +29,7 @@
   input  logic [3:0]  overflow_event
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h445A_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h445A_0002;
 
   localparam logic [6:0] ADDRESS_ID = 7'd0;
   localparam logic [6:0] ADDRESS_CONTROL = 7'd1;
@@ -38,6 +38,7 @@
   localparam logic [6:0] ADDRESS_STATUS = 7'd4;
   localparam logic [6:0] ADDRESS_TILE_COUNT = 7'd5;
   localparam logic [6:0] ADDRESS_FRAME_COUNT = 7'd6;
+  localparam logic [6:0] ADDRESS_ABORT_COUNT = 7'd7;
 
   // Request synchronizer and edge detector
   // The synchronizer has no reset, so it keeps following the request while
@@ -165,6 +166,17 @@
     end
   end
 
+  // Aborted tiles, counted on the event that sets the framing error bit
+  logic [15:0] abort_count;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      abort_count <= 16'd0;
+    end else if (framing_error_event) begin
+      abort_count <= abort_count + 16'd1;
+    end
+  end
+
   // Read data register
   // No reset clears it, so a core reset never changes it while the ring node
   // samples it.
@@ -180,6 +192,7 @@
       ADDRESS_STATUS:      read_value = {23'd0, tile_in_progress, overflow, 3'd0, framing_error};
       ADDRESS_TILE_COUNT:  read_value = {16'd0, tile_count};
       ADDRESS_FRAME_COUNT: read_value = {16'd0, frame_count};
+      ADDRESS_ABORT_COUNT: read_value = {16'd0, abort_count};
       default:             read_value = 32'd0;
     endcase
   end
