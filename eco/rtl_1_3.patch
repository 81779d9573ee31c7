--- a/rtl/drz_regs.sv
+++ b/rtl/drz_regs.sv
@@ -29,7 +29,7 @@
   input  logic [3:0]  overflow_event
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h445A_0002;
+  localparam logic [31:0] BLOCK_ID = 32'h445A_0003;
 
   localparam logic [6:0] ADDRESS_ID = 7'd0;
   localparam logic [6:0] ADDRESS_CONTROL = 7'd1;
@@ -167,12 +167,16 @@
   end
 
   // Aborted tiles, counted on the event that sets the framing error bit
+  // The count holds at 0xFFFF, so software never sees it wrap to 0.
   logic [15:0] abort_count;
+  logic        abort_count_full;
+
+  assign abort_count_full = &abort_count;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       abort_count <= 16'd0;
-    end else if (framing_error_event) begin
+    end else if (framing_error_event && !abort_count_full) begin
       abort_count <= abort_count + 16'd1;
     end
   end
