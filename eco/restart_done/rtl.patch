--- a/rtl/ccr_ahb_slave.sv
+++ b/rtl/ccr_ahb_slave.sv
@@ -135,8 +135,8 @@
   logic [7:0]  rate_lvl [4];
   logic [31:0] rate_thr [3];
   logic [31:0] drop_thr;
-  logic [1:0]  irq_status;
-  logic [1:0]  irq_enable;
+  logic [2:0]  irq_status;
+  logic [2:0]  irq_enable;
   logic        overrun_sticky;
 
   logic [1:0]  ctrl_next;
@@ -147,15 +147,16 @@
   logic [7:0]  rate_lvl_next [4];
   logic [31:0] rate_thr_next [3];
   logic [31:0] drop_thr_next;
-  logic [1:0]  irq_status_next;
-  logic [1:0]  irq_enable_next;
+  logic [2:0]  irq_status_next;
+  logic [2:0]  irq_enable_next;
   logic        overrun_sticky_next;
 
   logic        frame_done_set;
   logic        overrun_set;
-  logic [1:0]  irq_clear;
+  logic        restart_done_set;
+  logic [2:0]  irq_clear;
 
-  assign irq_clear = (write_now & (phase_addr == ADDR_IRQ_STATUS)) ? hwdata[1:0] : 2'b00;
+  assign irq_clear = (write_now & (phase_addr == ADDR_IRQ_STATUS)) ? hwdata[2:0] : 3'b000;
 
   always_comb begin
     ctrl_next           = ctrl_reg;
@@ -181,7 +182,7 @@
           bin_shift_next = hwdata[1:0];
         end
         ADDR_IRQ_ENABLE: begin
-          irq_enable_next = hwdata[1:0];
+          irq_enable_next = hwdata[2:0];
         end
         ADDR_DROP_THR: begin
           drop_thr_next = hwdata;
@@ -201,7 +202,7 @@
     end
 
     // a hardware set wins over a clear in the same cycle
-    irq_status_next     = (irq_status & ~irq_clear) | {overrun_set, frame_done_set};
+    irq_status_next     = (irq_status & ~irq_clear) | {restart_done_set, overrun_set, frame_done_set};
     overrun_sticky_next = (overrun_sticky & ~irq_clear[1]) | overrun_set;
   end
 
@@ -221,8 +222,8 @@
         rate_thr[i] <= 32'hFFFF_FFFF;
       end
       drop_thr       <= 32'hFFFF_FFFF;
-      irq_status     <= 2'b00;
-      irq_enable     <= 2'b00;
+      irq_status     <= 3'b000;
+      irq_enable     <= 3'b000;
       overrun_sticky <= 1'b0;
       irq            <= 1'b0;
     end else begin
@@ -250,6 +251,8 @@
   logic [7:0]  snapshot_zone_act [16];
   logic [15:0] last_frame_num;
   logic        last_overrun_flip;
+  logic [3:0]  snapshot_run;
+  logic [3:0]  last_run;
 
   assign snapshot_state        = snapshot_data[7:0];
   assign snapshot_accumulating = snapshot_data[8];
@@ -265,6 +268,24 @@
   assign frame_done_set = snapshot_valid & (snapshot_frame_num != last_frame_num);
   assign overrun_set    = snapshot_valid & (snapshot_overrun_flip != last_overrun_flip);
 
+  always_comb begin
+    for (int q = 0; q < 4; q++) begin
+      snapshot_run[q] = (snapshot_state[2 * q +: 2] == 2'd0);
+    end
+  end
+
+  assign restart_done_set = snapshot_valid & (|(snapshot_run & ~last_run));
+
+  // The previous RUN flags follow the snapshot only while the registers are out of reset, so
+  // the first RUN seen after both resets are released sets RESTART_DONE, whichever came last.
+  always_ff @(posedge hclk or negedge hpor_rst_n) begin
+    if (!hpor_rst_n) begin
+      last_run <= 4'b0000;
+    end else if (snapshot_valid & hreg_rst_n) begin
+      last_run <= snapshot_run;
+    end
+  end
+
   always_ff @(posedge hclk or negedge hpor_rst_n) begin
     if (!hpor_rst_n) begin
       last_frame_num    <= '0;
@@ -301,8 +322,8 @@
         read_value[17] = overrun_sticky_next;
       end
       ADDR_FRAME_NUM:  read_value = {16'd0, snapshot_frame_num};
-      ADDR_IRQ_STATUS: read_value = {30'd0, irq_status_next};
-      ADDR_IRQ_ENABLE: read_value = {30'd0, irq_enable_next};
+      ADDR_IRQ_STATUS: read_value = {29'd0, irq_status_next};
+      ADDR_IRQ_ENABLE: read_value = {29'd0, irq_enable_next};
       ADDR_DROP_THR:   read_value = drop_thr_next;
       default: begin
         if (read_addr[9:4] == 6'd1) begin
