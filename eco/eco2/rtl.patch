--- a/rtl/ahb_control.sv
+++ b/rtl/ahb_control.sv
@@ -57,7 +57,7 @@
   localparam logic [6:0] ADDR_COLUMN_BLOCK    = 7'h08;
 
   localparam logic [3:0]  LANE_COUNT = 4'(LANES);
-  localparam logic [31:0] ID_VALUE = {16'hBCD0, 4'h0, LANE_COUNT, 8'h02};
+  localparam logic [31:0] ID_VALUE = {16'hBCD0, 4'h0, LANE_COUNT, 8'h03};
 
   // Crossing signals
   logic apply_request_q;
@@ -203,7 +203,12 @@
   assign is_counter = transfer_address[9:2] == 8'h01;
   assign is_column = transfer_address[9:3] == ADDR_COLUMN_BLOCK;
 
-  assign transfer_error = (transfer_size != 3'd2)
+  // Serve byte and halfword reads as word reads, and refuse narrow writes and sizes above a word
+  logic size_error;
+
+  assign size_error = (transfer_size > 3'd2) | (transfer_write & (transfer_size != 3'd2));
+
+  assign transfer_error = size_error
                         | (transfer_write & is_apply & (core_in_reset_fabric | apply_pending | table_invalid))
                         | (transfer_write & is_column & apply_pending)
                         | (transfer_write & is_snapshot & (core_in_reset_fabric | snapshot_pending))
