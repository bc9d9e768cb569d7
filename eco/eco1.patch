diff --git a/rtl/top/scrx_register_file.v b/rtl/top/scrx_register_file.v
index 102d161..fc0d84f 100644
--- a/rtl/top/scrx_register_file.v
+++ b/rtl/top/scrx_register_file.v
@@ -40,7 +40,7 @@ module scrx_register_file (
   output reg  [7:0]   cfg_lms_enable
 );
 
-  localparam [31:0] ID_VALUE = 32'h5C58_0001;
+  localparam [31:0] ID_VALUE = 32'h5C58_0002;
 
   wire        global_page;
   wire        lane_page;
@@ -50,6 +50,10 @@ module scrx_register_file (
   wire [3:0]  lane_offset;
   wire        write;
   wire        clear_write;
+  wire        read;
+  wire [7:0]  lane_select;
+  wire [7:0]  lock_read;
+  wire [7:0]  slip_read;
   reg  [31:0] read_value;
   reg  [31:0] read_result;
   reg         local_done;
@@ -67,6 +71,7 @@ module scrx_register_file (
   assign lane_offset   = access_address[3:0];
 
   assign write       = access_valid && access_write;
+  assign read        = access_valid && !access_write;
   assign clear_write = write && global_page && global_offset == 3'd4;
   assign pilot_start = access_valid && pilot_page;
 
@@ -110,8 +115,14 @@ module scrx_register_file (
   endgenerate
 
   // CLEAR, applied in the cycle of the write
-  assign lock_clear = clear_write ? access_wdata[7:0]  : 8'd0;
-  assign slip_clear = clear_write ? access_wdata[15:8] : 8'd0;
+  // A read of LOCK_CNT or SLIP_CNT clears that counter in the cycle that
+  // captures its value, so an event in that cycle leaves a count of 1.
+  assign lane_select = 8'd1 << lane;
+  assign lock_read   = read && lane_page && lane_offset == 4'd3 ? lane_select : 8'd0;
+  assign slip_read   = read && lane_page && lane_offset == 4'd4 ? lane_select : 8'd0;
+
+  assign lock_clear = (clear_write ? access_wdata[7:0]  : 8'd0) | lock_read;
+  assign slip_clear = (clear_write ? access_wdata[15:8] : 8'd0) | slip_read;
 
   // ==========================================================================
   // Reads
diff --git a/tests/reset_x_tb.sv b/tests/reset_x_tb.sv
index b7c0ebc..16612b8 100644
--- a/tests/reset_x_tb.sv
+++ b/tests/reset_x_tb.sv
@@ -158,7 +158,7 @@ module reset_x_tb;
     @(posedge clk_reg);
     #1;
     reg_req = 1'b0;
-    if (reg_rdata !== 32'h5C58_0001) begin
+    if (reg_rdata !== 32'h5C58_0002) begin
       errors++;
       $display("FAIL ID reads %h", reg_rdata);
     end
