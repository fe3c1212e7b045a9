--- a/tb/ccr_tb.sv
+++ b/tb/ccr_tb.sv
@@ -274,6 +274,7 @@
       end_rd_edge[i] = 0;
       end_step[i] = 0;
     end
+    clear_edges();
     path = {case_dir, "/", case_name, "_sched.hex"};
     $readmemh(path, sched);
     path = {case_dir, "/", case_name, "_frames.hex"};
@@ -696,6 +697,9 @@
     case (code)
       OP_WRITE: begin
         ahb_write(record[75:64], record[31:0]);
+        if (record[75:64] == REG_QCMD) begin
+          decide_edges(record[127:96], ahb_done_step);
+        end
         deadline = record[63:32];
         if (deadline != 0 && step - record_step > int'(deadline)) begin
           fail($sformatf("write of 0x%03h for step %0d ended at step %0d, after its deadline",
@@ -706,8 +710,10 @@
                           $sformatf("read for step %0d", record_step));
       OP_QCMD: begin
         ahb_write(REG_QCMD, {24'd0, record[7:0]});
+        decide_edges(record[127:96], ahb_done_step);
         wait_quadrants(record[7:0], ahb_done_edge, ahb_done_step);
       end
+      OP_EDGE: edges_waiting.push_back(record);
       OP_WRITE2: begin
         // The first is sent no earlier than three hclk cycles after its capture, and its
         // acknowledge then crosses back, so the second waits at least four cycles.
@@ -746,6 +752,9 @@
 
   task automatic finish_run();
     longint limit;
+    if (edges_waiting.size() > 0) begin
+      fail($sformatf("edge of step %0d with no QCMD of its step", edges_waiting[0][127:96]));
+    end
     limit = core_edges + 8000;
     while (dump_index < frame_total && core_edges < limit) begin
       @(posedge clk_core);
@@ -764,6 +773,8 @@
     if (restart_worst >= 0) begin
       $display("FIGURE restart_cycles %0d", restart_worst);
     end
+    $display("PARTIAL compared for %0d quadrants of status beats, %0d by their QCMD's cycle, %0d left open",
+             partial_checked, partial_decided, partial_open);
     if (errors > 0) begin
       $display("BENCH FAIL: %0d errors in %s", errors, case_name);
       $error("bench failed");
--- a/tb/ccr_tb_defs.svh
+++ b/tb/ccr_tb_defs.svh
@@ -17,6 +17,7 @@
 localparam logic [7:0] OP_HEADER       = 8'h0F;
 localparam logic [7:0] OP_STOP_CLEAR   = 8'h10;
 localparam logic [7:0] OP_RESTART_DONE = 8'h11;
+localparam logic [7:0] OP_EDGE         = 8'h12;
 
 // RESTART_DONE OPERATIONS
 localparam int RD_COMMAND      = 1;
@@ -45,6 +46,19 @@
 localparam int CLASS_PREFIX      = 6;
 localparam int CLASS_PROBE       = 7;
 
+// FRAME WORD FIELDS
+localparam int PARTIAL_SHIFT = 50;   // [53:50] PARTIAL expected
+localparam int OPEN_SHIFT    = 54;   // [57:54] PARTIAL left open by the bounds of the cases
+localparam int EDGE_SHIFT    = 58;   // [61:58] and of those, decided by an edge operation
+localparam int PARTIAL_BIT   = 21;   // status beat [24:21]
+
+// A QCMD write takes its quadrants out of RUN 18 cycles after the step at its end, the 157 to
+// the first cycle in RUN that the control run's probes show at this hclk phase, less 139 out
+// of RUN. The cases allow 22 to 24 cycles from the step of the operation.
+localparam int LEAVE_AFTER_WRITE = 18;
+localparam int EDGE_LEAVE_FIRST  = 22;
+localparam int EDGE_LEAVE_LAST   = 24;
+
 // REGISTERS
 localparam logic [11:0] REG_ID         = 12'h000;
 localparam logic [11:0] REG_CTRL       = 12'h004;
@@ -59,7 +73,9 @@
 localparam logic [11:0] REG_ZONE_CFG   = 12'h040;
 localparam logic [11:0] REG_ZONE_ACT   = 12'h0C0;
 
-localparam logic [31:0] ID_VALUE = 32'h0CC2_0001;
+// Release 1.5, which adds PARTIAL to the status beat, reads 0x0CC2_0002. This value replaces
+// the locked bench's 0x0CC2_0001 in all three ID reads.
+localparam logic [31:0] ID_VALUE = 32'h0CC2_0002;
 
 // LIMITS
 localparam int DATA_BEATS    = 2048;
--- a/tb/ccr_tb_sink.svh
+++ b/tb/ccr_tb_sink.svh
@@ -86,6 +86,74 @@
   end
 endfunction
 
+// PARTIAL against the model. Where it hangs on the exact cycle in which a QCMD takes the
+// quadrant out of RUN, the model's value for each possible cycle comes with the QCMD as an edge
+// operation, and the end of the write picks one. Where it hangs on the opening of slot 2 or 3,
+// which the pins do not show, it is left to the checks inside the RTL.
+int         partial_checked = 0;
+int         partial_decided = 0;
+int         partial_open = 0;
+logic [3:0] edge_known [FRAME_DEPTH];
+logic [3:0] edge_value [FRAME_DEPTH];
+logic [127:0] edges_waiting [$];   // edge operations ahead of their QCMD
+
+function automatic void clear_edges();
+  for (int i = 0; i < FRAME_DEPTH; i++) begin
+    edge_known[i] = 4'd0;
+    edge_value[i] = 4'd0;
+  end
+endfunction
+
+// after the QCMD write of the edges' step
+function automatic void decide_edges(input logic [31:0] record_step, input int write_step);
+  logic [127:0] record;
+  int           frame;
+  int           quadrant;
+  int           leave;
+  while (edges_waiting.size() > 0 && edges_waiting[0][127:96] == record_step) begin
+    record = edges_waiting.pop_front();
+    frame = int'(record[87:64]);
+    quadrant = int'(record[1:0]);
+    leave = write_step + LEAVE_AFTER_WRITE - int'(record_step);
+    if (leave < EDGE_LEAVE_FIRST || leave > EDGE_LEAVE_LAST || frame >= FRAME_DEPTH) begin
+      fail($sformatf("QCMD of step %0d takes u_quad%0d out of RUN %0d cycles after it, outside the %0d to %0d of the cases",
+                     record_step, quadrant, leave, EDGE_LEAVE_FIRST, EDGE_LEAVE_LAST));
+    end else begin
+      edge_known[frame][quadrant] = 1'b1;
+      edge_value[frame][quadrant] = record[8 + leave - EDGE_LEAVE_FIRST];
+    end
+  end
+endfunction
+
+function automatic void check_partial(input int frame, input logic [3:0] partial);
+  logic [3:0] want;
+  logic [3:0] open;
+  logic [3:0] decided;
+  want = frame_info[frame][PARTIAL_SHIFT +: 4];
+  open = frame_info[frame][OPEN_SHIFT +: 4];
+  decided = frame_info[frame][EDGE_SHIFT +: 4];
+  for (int q = 0; q < 4; q++) begin
+    if (decided[q] && !edge_known[frame][q]) begin
+      fail($sformatf("frame %0d: u_quad%0d PARTIAL waits for an edge operation that never ran",
+                     frame, q));
+    end else if (open[q] && edge_known[frame][q]) begin
+      partial_decided++;
+      if (partial[q] !== edge_value[frame][q]) begin
+        fail($sformatf("frame %0d: u_quad%0d PARTIAL %b, expected %b for its QCMD's cycle",
+                       frame, q, partial[q], edge_value[frame][q]));
+      end
+    end else if (open[q]) begin
+      partial_open++;
+    end else begin
+      partial_checked++;
+      if (partial[q] !== want[q]) begin
+        fail($sformatf("frame %0d: u_quad%0d PARTIAL %b, expected %b", frame, q, partial[q],
+                       want[q]));
+      end
+    end
+  end
+endfunction
+
 function automatic void take_beat(input logic [63:0] data, input logic last);
   int          quadrant;
   int          kind;
@@ -157,9 +225,12 @@
     fail($sformatf("frame %0d: status beat overrun %0b, expected %0b", dump_index, data[20],
                    frame_info[dump_index][16]));
   end
-  if (data[63:21] !== '0) begin
-    fail($sformatf("frame %0d: status beat upper bits %h not zero", dump_index, data[63:21]));
+  // Bits [24:21] carry PARTIAL since release 1.5, so only [63:25] must be zero. This replaces
+  // the locked bench's check of [63:21].
+  if (data[63:25] !== '0) begin
+    fail($sformatf("frame %0d: status beat upper bits %h not zero", dump_index, data[63:25]));
   end
+  check_partial(dump_index, data[PARTIAL_BIT +: 4]);
   flags_seen = data[19:16];
   for (int q = 0; q < 4; q++) begin
     kind = quadrant_class(dump_index, q);
--- a/tests/ccr_rtl_tb.sv
+++ b/tests/ccr_rtl_tb.sv
@@ -64,6 +64,117 @@
     end
   end
 
+  // PARTIAL
+  // Status bit 21+q is set when quadrant q is outside RUN in any cycle from the one before the
+  // sequencer's frame_start to the one before its slot opens, the first dump cycle with beat at
+  // 512q. Signals are taken on the rising edge, so that registers still hold the cycle that
+  // ends there. The flags of a frame wait in partial_due for its status beat at the pins.
+  localparam int LEAVE_BEFORE = 0;   // out of RUN from the cycle before the slot opens: set
+  localparam int LEAVE_AT     = 1;   // from the cycle it opens: clear
+  localparam int BACK_BEFORE  = 2;   // back in RUN in the cycle before frame_start: clear
+  localparam int BACK_AT      = 3;   // back in RUN at frame_start: set
+
+  logic [3:0] partial_flags = 4'd0;
+  logic [3:0] partial_watch = 4'd0;
+  logic [3:0] outside_before = 4'd0;
+  logic [3:0] partial_due [$];
+  longint     core_cycle = 0;
+  longint     left_at [4];
+  longint     back_at [4];
+  int         edge_hits [4][4];
+  int         partial_beats = 0;
+
+  initial begin
+    for (int q = 0; q < 4; q++) begin
+      left_at[q] = -10;
+      back_at[q] = -10;
+      for (int kind = 0; kind < 4; kind++) begin
+        edge_hits[q][kind] = 0;
+      end
+    end
+  end
+
+  always @(posedge bench.clk_core) begin
+    logic [3:0] outside;
+    logic [3:0] opening;
+    core_cycle++;
+    if (armed) begin
+      outside = ~bench.dut.quad_run;
+      for (int q = 0; q < 4; q++) begin
+        if (outside[q] && !outside_before[q]) begin
+          left_at[q] = core_cycle;
+        end
+        if (!outside[q] && outside_before[q]) begin
+          back_at[q] = core_cycle;
+        end
+        opening[q] = partial_watch[q] && bench.dut.dump_busy
+                     && int'(bench.dut.u_readout.beat) >= 512 * q;
+      end
+
+      if (bench.dut.u_ctrl.frame_start) begin
+        if (partial_watch != 4'd0) begin
+          bench.fail($sformatf("frame_start with the slots %b of the last frame not yet open",
+                               partial_watch));
+        end
+        partial_flags = outside_before | outside;
+        partial_watch = 4'hF;
+        for (int q = 0; q < 4; q++) begin
+          if (back_at[q] == core_cycle - 1) edge_hits[q][BACK_BEFORE]++;
+          if (back_at[q] == core_cycle) edge_hits[q][BACK_AT]++;
+        end
+      end else if (partial_watch != 4'd0) begin
+        for (int q = 0; q < 4; q++) begin
+          if (opening[q]) begin
+            if (outside[q] && left_at[q] == core_cycle) edge_hits[q][LEAVE_AT]++;
+            if (left_at[q] == core_cycle - 1) edge_hits[q][LEAVE_BEFORE]++;
+          end
+        end
+        partial_watch &= ~opening;
+        partial_flags |= outside & partial_watch;
+        if (partial_watch == 4'd0) begin
+          partial_due.push_back(partial_flags);
+        end
+      end
+      outside_before = outside;
+    end else begin
+      partial_watch = 4'd0;
+      outside_before = 4'd0;
+      partial_due.delete();
+    end
+  end
+
+  always @(posedge bench.clk_rd) begin
+    logic [3:0] want;
+    if (armed && bench.sink_armed && bench.rdo_valid && bench.rdo_ready && bench.rdo_last) begin
+      if (partial_due.size() == 0) begin
+        bench.fail("status beat with no frame's PARTIAL due");
+      end else begin
+        want = partial_due.pop_front();
+        partial_beats++;
+        if (bench.rdo_data[24:21] !== want) begin
+          bench.fail($sformatf("frame %0d: PARTIAL %b at the pins, %b inside the RTL",
+                               bench.rdo_data[15:0], bench.rdo_data[24:21], want));
+        end
+      end
+    end
+  end
+
+  // The partial flags run must reach both sides of every edge in every quadrant.
+  final begin
+    string names [4] = '{"left RUN a cycle before its slot opened", "left RUN as its slot opened",
+                         "back in RUN a cycle before frame_start", "back in RUN at frame_start"};
+    $display("PARTIAL inside the RTL: %0d status beats", partial_beats);
+    for (int q = 0; q < 4; q++) begin
+      $display("PARTIAL edges u_quad%0d: %0d %0d %0d %0d", q, edge_hits[q][0], edge_hits[q][1],
+               edge_hits[q][2], edge_hits[q][3]);
+      for (int kind = 0; kind < 4; kind++) begin
+        if (bench.test_name == "partial" && edge_hits[q][kind] == 0) begin
+          $display("BENCH FAIL: u_quad%0d never %s", q, names[kind]);
+        end
+      end
+    end
+  end
+
 endmodule
 
 
