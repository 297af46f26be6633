# ============================================================================
# rtl.patch  Write refusal status bit and revision 2 identifier
# ============================================================================

--- a/rtl/ovl_ring_node.sv
+++ b/rtl/ovl_ring_node.sv
@@ -41,7 +41,7 @@
   input  logic                        first_copy_done
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4F56_4C01;
+  localparam logic [31:0] ID_VALUE = 32'h4F56_4C02;
 
   // Global word addresses
   localparam logic [3:0] ID              = 4'h0;
@@ -90,6 +90,9 @@
   logic                        packet_open;
   logic                        freeze_now;
   logic [31:0]                 frame_count;
+  logic                        write_refused;
+  logic                        refusal;
+  logic                        refusal_clear;
 
   // Ring-side knee positions above the first
   logic [1:0][KNEES-1:1][15:0] knee_position_store;
@@ -240,6 +243,20 @@
 
   assign register_write = data_word && write_claimed;
 
+  // Refused writes, cleared by writing 1 to STATUS bit 3
+  assign refusal       = claim && !header_read && !accept;
+  assign refusal_clear = register_write && is_global(packet_address) && packet_address[3:0] == STATUS && word_data[3];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      write_refused <= 1'b0;
+    end else if (refusal) begin
+      write_refused <= 1'b1;
+    end else if (refusal_clear) begin
+      write_refused <= 1'b0;
+    end
+  end
+
   // Curve register writes
   assign curve_address_write = register_write && is_curve_address(packet_address);
   assign curve_data_write    = register_write && is_curve_data(packet_address);
@@ -533,7 +550,7 @@
           read_value = ID_VALUE;
         end
         STATUS: begin
-          read_value = {29'd0, first_copy_synced, frozen, pixel_reset_synced};
+          read_value = {28'd0, write_refused, first_copy_synced, frozen, pixel_reset_synced};
         end
         FRAME_COUNT: begin
           read_value = frame_count;
