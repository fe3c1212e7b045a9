diff -ruN a/rtl/ccr_ahb_slave.sv b/rtl/ccr_ahb_slave.sv
--- a/rtl/ccr_ahb_slave.sv
+++ b/rtl/ccr_ahb_slave.sv
@@ -70,8 +70,11 @@
   assign phase_done   = (phase_state == PHASE_ACCESS) & hreadyout;
   assign write_now = phase_done & phase_write;
 
-  assign qcmd_capture   = write_now & (phase_addr == ADDR_QCMD);
-  assign commit_capture = write_now & (phase_addr == ADDR_COMMIT) & hwdata[0];
+  // A write of QCMD or COMMIT is held while one of that register is pending, so a capture
+  // then can come only from hresetn setting hreadyout before it clears the bus state. Such a
+  // capture would load the hold register or restart the staging under the command in flight.
+  assign qcmd_capture   = write_now & (phase_addr == ADDR_QCMD) & ~qcmd_pending;
+  assign commit_capture = write_now & (phase_addr == ADDR_COMMIT) & hwdata[0] & ~commit_pending;
 
   // A write to QCMD or COMMIT waits while the one before it is staged or
   // unacknowledged, counting a capture at this same edge.
diff -ruN a/rtl/ccr_cdc_hold.sv b/rtl/ccr_cdc_hold.sv
--- a/rtl/ccr_cdc_hold.sv
+++ b/rtl/ccr_cdc_hold.sv
@@ -1,6 +1,7 @@
 // Held-data crossing with a request toggle and an acknowledge toggle.
 module ccr_cdc_hold #(
-  parameter int WIDTH = 8
+  parameter int               WIDTH     = 8,
+  parameter logic [WIDTH-1:0] DST_RESET = '0   // dst_data until the first request arrives
 ) (
   input  logic             src_clk,
   input  logic             src_rst_n,
@@ -61,7 +62,7 @@
     if (!dst_rst_n) begin
       ack       <= 1'b0;
       dst_valid <= 1'b0;
-      dst_data  <= '0;
+      dst_data  <= DST_RESET;
     end else begin
       dst_valid <= req_sync ^ ack;
       if (req_sync ^ ack) begin
diff -ruN a/rtl/ccr_top.sv b/rtl/ccr_top.sv
--- a/rtl/ccr_top.sv
+++ b/rtl/ccr_top.sv
@@ -234,8 +234,12 @@
     .dst_data  (core_commit_data)
   );
 
-  // The snapshot is reloaded and sent again as soon as the last one is acknowledged.
-  ccr_cdc_hold #(.WIDTH(154)) u_cdc_snapshot (
+  // The snapshot is reloaded and sent again as soon as the last one is acknowledged. Until the
+  // first one arrives, the registers read the controller's reset image: every quadrant in
+  // RESET, every zone at W = 8 and k = 2, frame number and flags 0.
+  localparam logic [153:0] SNAPSHOT_RESET = {{16{8'h08}}, 16'd0, 1'b0, 1'b0, {4{2'd2}}};
+
+  ccr_cdc_hold #(.WIDTH(154), .DST_RESET(SNAPSHOT_RESET)) u_cdc_snapshot (
     .src_clk   (clk_core),
     .src_rst_n (core_rst_n),
     .src_load  (~snapshot_busy),
