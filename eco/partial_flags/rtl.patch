diff -ruN a/rtl/ccr_ahb_slave.sv b/rtl/ccr_ahb_slave.sv
--- a/rtl/ccr_ahb_slave.sv
+++ b/rtl/ccr_ahb_slave.sv
@@ -43,7 +43,7 @@
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'd9;
   localparam logic [9:0] ADDR_DROP_THR   = 10'd39;
 
-  localparam logic [31:0] ID_VALUE = 32'h0CC2_0001;
+  localparam logic [31:0] ID_VALUE = 32'h0CC2_0002;
 
   localparam logic [1:0] PHASE_IDLE   = 2'd0;
   localparam logic [1:0] PHASE_ACCESS = 2'd1;
diff -ruN a/rtl/ccr_readout.sv b/rtl/ccr_readout.sv
--- a/rtl/ccr_readout.sv
+++ b/rtl/ccr_readout.sv
@@ -11,6 +11,7 @@
   output logic [15:0] frame_num,      // dumps completed
 
   input  logic [3:0]  quad_run,
+  input  logic [3:0]  quad_outside,   // outside RUN since the frame's start, one cycle late
   output logic [3:0]  dmp_rd,
   output logic        dmp_pair,
   output logic [7:0]  dmp_addr,
@@ -185,13 +186,45 @@
     end
   end
 
+  // PARTIAL FRAMES
+
+  // A quadrant's flag follows its time outside RUN from the cycle before the frame's start
+  // until its slot opens, and holds from then to the end of the dump. It enters the status
+  // word behind wr_data, between the register and the FIFO, so that the dump data path into
+  // wr_data gains no gate.
+  logic [3:0]  slot_opened;
+  logic [3:0]  partial;
+  logic        status_sel;
+  logic [63:0] fifo_data;
+
+  assign slot_opened[0] = dump_busy;
+  assign slot_opened[1] = dump_busy & (beat[11] | beat[10] | beat[9]);
+  assign slot_opened[2] = dump_busy & (beat[11] | beat[10]);
+  assign slot_opened[3] = dump_busy & (beat[11] | (beat[10] & beat[9]));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      partial    <= 4'b0000;
+      status_sel <= 1'b0;
+    end else begin
+      for (int q = 0; q < 4; q++) begin
+        if (!slot_opened[q]) begin
+          partial[q] <= quad_outside[q] | ~quad_run[q];
+        end
+      end
+      status_sel <= tag5.status;
+    end
+  end
+
+  assign fifo_data = {wr_data[63:25], status_sel ? partial : wr_data[24:21], wr_data[20:0]};
+
   // STREAM FIFO
 
   ccr_fifo_dc u_fifo (
     .clk_wr    (clk),
     .wr_rst_n  (rst_n),
     .wr_en     (wr_en),
-    .wr_data   (wr_data),
+    .wr_data   (fifo_data),
     .wr_rd_ptr (fifo_rd_ptr),
     .clk_rd    (clk_rd),
     .rd_rst_n  (rd_rst_n),
diff -ruN a/rtl/ccr_top.sv b/rtl/ccr_top.sv
--- a/rtl/ccr_top.sv
+++ b/rtl/ccr_top.sv
@@ -356,7 +356,8 @@
     .dump_busy  (dump_busy),
     .overrun    (overrun),
     .frame_num  (frame_num),
-    .quad_run   (quad_run),
+    .quad_run     (quad_run),
+    .quad_outside (quad_outside),
     .dmp_rd     (dmp_rd),
     .dmp_pair   (dmp_pair),
     .dmp_addr   (dmp_addr),
