diff -ruN a/tb/ccr_tb.sv b/tb/ccr_tb.sv
--- a/tb/ccr_tb.sv
+++ b/tb/ccr_tb.sv
@@ -115,6 +115,7 @@
   `include "ccr_tb_sink.svh"
   `include "ccr_tb_ahb.svh"
   `include "ccr_tb_restart.svh"
+  `include "ccr_tb_por.svh"
 
   // CLOCK GENERATION
   initial begin
@@ -317,6 +318,7 @@
     checks_armed = 1'b1;
     $asserton;
     por_n = 1'b1;
+    por_rise = $realtime;
     repeat (2) @(negedge hclk);
     hresetn = 1'b1;
     wait_registers(core_edges);
@@ -329,6 +331,9 @@
     logic [31:0] value;
     int          attempts;
     int          agreed;
+    if (core_edges - release_edge <= POR_READS_FIRST) begin
+      after_por_reads(release_edge);
+    end
     attempts = 0;
     forever begin
       ahb_transfer(1'b0, REG_ID, 32'd0, 3'd2, 1'b0);
@@ -406,6 +411,7 @@
       #(low - ($realtime - started));
     end
     por_n = 1'b1;
+    por_rise = $realtime;
     release_edge = core_edges;
     if (record[17]) begin
       ahb_expect_error(1'b1, REG_CTRL, 32'h3, 3'd2, 1'b1,
@@ -775,6 +781,8 @@
     end
     $display("PARTIAL compared for %0d quadrants of status beats, %0d by their QCMD's cycle, %0d left open",
              partial_checked, partial_decided, partial_open);
+    $display("Reads after power-on reset checked at %0d resets, %0d with the first OKAY %0.1f to %0.1f ns after por_n rose",
+             por_watched, por_early, por_first_least, por_first_most);
     if (errors > 0) begin
       $display("BENCH FAIL: %0d errors in %s", errors, case_name);
       $error("bench failed");
diff -ruN a/tb/ccr_tb_por.svh b/tb/ccr_tb_por.svh
--- a/tb/ccr_tb_por.svh
+++ b/tb/ccr_tb_por.svh
@@ -0,0 +1,231 @@
+// READS AFTER POWER-ON RESET
+// STATUS, FRAME_NUM and ZONE_ACT copy the clk_core side, which power-on reset leaves with every
+// quadrant in RESET, frame number 0 and every zone at W = 8, k = 2. From the first read that
+// ends OKAY, each quadrant must show RESET, CLEAR and RUN in that order.
+
+localparam int POR_FRESH_NS    = 500;   // CLEAR alone lasts about 1 us
+localparam int POR_READS_FIRST = 16;   // clk_core edges after the release, or no reads
+localparam int POR_READS_LAST  = 360;   // clk_core edges; wait_registers goes on at 400
+localparam int POR_REFUSED     = 8;     // ERROR reads allowed before the first OKAY
+
+real         por_rise = 0.0;    // time of the last por_n release
+int          por_resets = 0;    // resets watched so far
+int          por_rank [4];      // furthest state seen: -1 none, 0 RESET, 1 CLEAR, 2 RUN
+logic [3:0]  por_left;          // seen in RESET or CLEAR
+logic [31:0] por_status;        // last STATUS read
+logic        por_fresh;         // the first OKAY came before any quadrant can reach RUN
+logic        por_okay;
+logic        por_status_failed;
+logic        por_zone_failed;
+logic        por_frame_failed;
+int          por_watched = 0;   // resets whose reads reached an OKAY
+int          por_early = 0;     // of those, with por_fresh
+real         por_first_least = -1.0;
+real         por_first_most = -1.0;
+
+function automatic void after_por_begin();
+  for (int q = 0; q < 4; q++) begin
+    por_rank[q] = -1;
+  end
+  por_left = 4'd0;
+  por_status = 32'd0;
+  por_fresh = 1'b0;
+  por_okay = 1'b0;
+  por_status_failed = 1'b0;
+  por_zone_failed = 1'b0;
+  por_frame_failed = 1'b0;
+  por_resets++;
+endfunction
+
+function automatic int state_rank(input logic [1:0] state);
+  case (state)
+    2'd2:    return 0;
+    2'd3:    return 1;
+    2'd0:    return 2;
+    default: return -1;
+  endcase
+endfunction
+
+function automatic string state_name(input logic [1:0] state);
+  case (state)
+    2'd0:    return "RUN";
+    2'd1:    return "STOP";
+    2'd2:    return "RESET";
+    default: return "CLEAR";
+  endcase
+endfunction
+
+function automatic string since_por();
+  return $sformatf("%0.1f ns after por_n rose", $realtime - por_rise);
+endfunction
+
+function automatic void after_por_okay();
+  real since;
+  if (!por_okay) begin
+    since = $realtime - por_rise;
+    por_okay = 1'b1;
+    por_fresh = since < real'(POR_FRESH_NS);
+    por_watched++;
+    if (por_fresh) begin
+      por_early++;
+      if (por_first_least < 0.0 || since < por_first_least) begin
+        por_first_least = since;
+      end
+      if (since > por_first_most) begin
+        por_first_most = since;
+      end
+    end
+  end
+endfunction
+
+// Returns 1 once every quadrant has come through RESET or CLEAR to RUN.
+function automatic logic after_por_status(input logic [31:0] value);
+  string problem;
+  int    rank;
+  after_por_okay();
+  por_status = value;
+  problem = "";
+  if ((value & 32'hFFFF_CCCC) != 32'd0) begin
+    problem = "bits set beside the quadrant states";
+  end
+  for (int q = 0; q < 4; q++) begin
+    rank = state_rank(value[4 * q +: 2]);
+    if (problem == "") begin
+      if (rank < 0) begin
+        problem = $sformatf("u_quad%0d in STOP", q);
+      end else if (rank < por_rank[q]) begin
+        problem = $sformatf("u_quad%0d back in %s after %s", q, state_name(value[4 * q +: 2]),
+                            state_name((por_rank[q] == 2) ? 2'd0 : 2'd3));
+      end else if (rank == 2 && !por_left[q] && por_fresh) begin
+        problem = $sformatf("u_quad%0d in RUN before RESET and CLEAR", q);
+      end
+    end
+    if (rank == 0 || rank == 1 || !por_fresh) begin
+      por_left[q] = 1'b1;
+    end
+    if (rank > por_rank[q]) begin
+      por_rank[q] = rank;
+    end
+  end
+  if (problem != "" && !por_status_failed) begin
+    por_status_failed = 1'b1;
+    fail($sformatf("STATUS read %s gave 0x%08h (%s), expected each quadrant in RESET, CLEAR and RUN in that order and bits [31:16] zero",
+                   since_por(), value, problem));
+  end
+  return (por_left == 4'hF) && (value[15:0] == 16'd0);
+endfunction
+
+function automatic void after_por_zone(input int zone, input logic [31:0] value);
+  after_por_okay();
+  if (value !== 32'h0000_0008 && !por_zone_failed) begin
+    por_zone_failed = 1'b1;
+    fail($sformatf("ZONE_ACT[%0d] read %s gave 0x%08h, expected 0x00000008", zone, since_por(),
+                   value));
+  end
+endfunction
+
+function automatic void after_por_frame(input logic [31:0] value);
+  after_por_okay();
+  if (value !== 32'd0 && !por_frame_failed) begin
+    por_frame_failed = 1'b1;
+    fail($sformatf("FRAME_NUM read %s gave 0x%08h, expected 0x00000000", since_por(), value));
+  end
+endfunction
+
+// STATUS every other read, ZONE_ACT and FRAME_NUM in turn between. The first read of a reset
+// is STATUS, ZONE_ACT or FRAME_NUM in turn, and the zones move on by 7 a reset, so that each
+// register and zone is read early in some reset.
+function automatic logic [11:0] after_por_address(input int index);
+  int offset [3] = '{0, 1, 3};
+  int slot;
+  slot = index + offset[por_resets % 3];
+  if (slot % 2 == 0) begin
+    return REG_STATUS;
+  end
+  if (slot % 4 == 1) begin
+    return REG_ZONE_ACT + 12'(4 * ((slot / 4 + 7 * por_resets) % 16));
+  end
+  return REG_FRAME_NUM;
+endfunction
+
+// Back-to-back reads from the first hclk cycle after the release until every quadrant is in
+// RUN. They must end by POR_READS_LAST, so that the run keeps its timing.
+task automatic after_por_reads(input longint release_edge);
+  logic [11:0] address;
+  logic [11:0] data_address;
+  logic        presenting;
+  logic        pending;
+  logic        done;
+  int          index;
+  int          waits;
+  int          refused;
+  after_por_begin();
+  pending = 1'b0;
+  done = 1'b0;
+  index = 0;
+  refused = 0;
+  forever begin
+    @(negedge hclk);
+    presenting = !done;
+    if (presenting) begin
+      address = after_por_address(index);
+      hsel   = 1'b1;
+      haddr  = address;
+      htrans = 2'b10;
+      hwrite = 1'b0;
+      hsize  = 3'd2;
+    end else begin
+      hsel   = 1'b0;
+      htrans = 2'b00;
+    end
+    waits = 0;
+    do begin
+      @(posedge hclk);
+      waits++;
+    end while (!hreadyout && waits < 8);
+    if (!hreadyout) begin
+      fail($sformatf("read of 0x%03h %s held by hreadyout low for 8 cycles", data_address,
+                     since_por()));
+      hsel   = 1'b0;
+      htrans = 2'b00;
+      return;
+    end
+
+    // data phase
+    if (pending && hresp) begin
+      refused++;
+      if (por_okay) begin
+        fail($sformatf("read of 0x%03h %s ended with ERROR after an OKAY", data_address,
+                       since_por()));
+        done = 1'b1;
+      end else if (refused > POR_REFUSED) begin
+        fail($sformatf("%0d reads ended with ERROR %s", refused, since_por()));
+        done = 1'b1;
+      end
+    end else if (pending) begin
+      if (data_address == REG_STATUS) begin
+        if (after_por_status(hrdata)) begin
+          done = 1'b1;
+        end
+      end else if (data_address == REG_FRAME_NUM) begin
+        after_por_frame(hrdata);
+      end else begin
+        after_por_zone(int'(data_address - REG_ZONE_ACT) / 4, hrdata);
+      end
+    end
+    if (!done && core_edges - release_edge > POR_READS_LAST) begin
+      fail($sformatf("STATUS 0x%08h %s, expected every quadrant through RESET and CLEAR to RUN",
+                     por_status, since_por()));
+      done = 1'b1;
+    end
+
+    pending = presenting;
+    data_address = address;
+    if (presenting) begin
+      index++;
+    end
+    if (!pending) begin
+      break;
+    end
+  end
+endtask
diff -ruN a/tb/ccr_tb_restart.svh b/tb/ccr_tb_restart.svh
--- a/tb/ccr_tb_restart.svh
+++ b/tb/ccr_tb_restart.svh
@@ -532,7 +532,9 @@
     #(low - ($realtime - started));
   end
   por_n = 1'b1;
+  por_rise = $realtime;
   release_edge = core_edges;
+  after_por_begin();
   enabled = 1'b0;
   if (together == 0 && record[17]) begin
     ahb_expect_error(1'b1, REG_IRQ_ENABLE, 32'h4, 3'd2, 1'b1,
@@ -560,17 +562,21 @@
     end
   end
 
-  // registers answer
+  // registers answer, STATUS from the first OKAY
   attempts = 0;
   do begin
-    ahb_transfer(1'b0, REG_ID, 32'd0, 3'd2, 1'b0);
+    ahb_transfer(1'b0, REG_STATUS, 32'd0, 3'd2, 1'b0);
     attempts++;
   end while ((ahb_error || ahb_aborted) && attempts < 40);
+  if (!ahb_error && !ahb_aborted) begin
+    void'(after_por_status(ahb_rdata));
+  end
   // no set before the first RUN
   attempts = 0;
   forever begin
     ahb_read(REG_IRQ_STATUS, flags);
     ahb_read(REG_STATUS, status);
+    void'(after_por_status(status));
     if (flags[2] && status[1:0] != 2'd0 && status[5:4] != 2'd0 && status[9:8] != 2'd0
         && status[13:12] != 2'd0) begin
       fail($sformatf("%s: RESTART_DONE set while STATUS 0x%08h shows no quadrant in RUN", what,
