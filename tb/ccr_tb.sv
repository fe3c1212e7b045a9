`timescale 1ns / 1ps

module ccr_tb;

  `include "ccr_tb_defs.svh"

  localparam int SCHED_DEPTH = 8192;
  localparam int FRAME_DEPTH = 160;
  localparam int EXP_DEPTH   = FRAME_DEPTH * 2049;
  localparam int AHB_SLIP    = 32;

  // CLOCKS AND RESETS
  real  core_period = 7.5;
  real  hclk_period = 20.0;
  real  rd_period   = 10.0;
  real  hclk_phase  = 0.37;
  real  rd_phase    = 0.81;
  logic clk_core    = 1'b0;
  logic hclk        = 1'b0;
  logic clk_rd      = 1'b0;
  logic por_n       = 1'b1;
  logic hresetn     = 1'b1;

  // DUT
  logic [127:0]  ev_valid      = '0;
  logic [1535:0] ev_time       = '0;
  logic          ev_code_start = 1'b0;
  logic          hsel          = 1'b0;
  logic [11:0]   haddr         = '0;
  logic [1:0]    htrans        = 2'b00;
  logic          hwrite        = 1'b0;
  logic [2:0]    hsize         = 3'd2;
  logic [31:0]   hwdata        = '0;
  logic          hready;
  logic          hreadyout;
  logic [31:0]   hrdata;
  logic          hresp;
  logic          irq;
  logic [63:0]   rdo_data;
  logic          rdo_valid;
  logic          rdo_last;
  logic          rdo_ready     = 1'b1;
  logic [19:0]   scan_out;

  assign hready = hreadyout;  // the only slave on the bus

  ccr_top dut (
    .clk_core      (clk_core),
    .hclk          (hclk),
    .clk_rd        (clk_rd),
    .por_n         (por_n),
    .hresetn       (hresetn),
    .ev_valid      (ev_valid),
    .ev_time       (ev_time),
    .ev_code_start (ev_code_start),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .irq           (irq),
    .rdo_data      (rdo_data),
    .rdo_valid     (rdo_valid),
    .rdo_last      (rdo_last),
    .rdo_ready     (rdo_ready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string        test_name = "workload";
  string        case_name = "workload";
  int           seed = 1;
  int           errors = 0;
  logic [127:0] sched [SCHED_DEPTH];
  logic [63:0]  frame_info [FRAME_DEPTH];
  logic [63:0]  expected [EXP_DEPTH];
  longint       core_edges = 0;
  int           restart_worst = -1;
  int           restart_taken [4];       // cycles to RUN of each quadrant's last restart
  int           restart_write_step [4];  // step at the end of its QCMD write
  int           restart_run_step [4];    // step of the STATUS read that first showed RUN
  real          por_fall;
  logic         checks_armed = 1'b0;
  logic         clocks_ready = 1'b0;
  int           step = 0;           // epoch step of the values on the event pins
  int           free_step = 0;
  logic         epoch_running = 1'b0;
  logic         epoch_arm = 1'b0;
  logic         sched_done = 1'b0;
  int           sched_ptr = 1;
  int           code_period = 0;
  int           code_origin = 0;
  int           end_pending = -1;
  logic [127:0] ahb_queue [$];

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s (at %0.1f ns, step %0d)", message, $realtime, step);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $error("bench failed");
      $finish;
    end
  endfunction

  `include "ccr_tb_events.svh"
  `include "ccr_tb_sink.svh"
  `include "ccr_tb_ahb.svh"
  `include "ccr_tb_restart.svh"

  // CLOCK GENERATION
  initial begin
    wait (clocks_ready);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    wait (clocks_ready);
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    wait (clocks_ready);
    #(rd_phase);
    forever begin
      #(rd_period / 2.0);
      clk_rd = ~clk_rd;
    end
  end

  // SCHEDULE
  // Event values change on the falling edge of clk_core, so step n is sampled at the rising
  // edge that follows. Operations of step n are read as its values are set.
  always @(posedge clk_core) begin
    core_edges++;
    if (end_pending >= 0) begin
      end_rd_edge[end_pending] = rd_edges;
      end_pending = -1;
    end
  end

  always @(negedge clk_core) begin
    logic [127:0]  valid_next;
    logic [1535:0] time_next;
    int            index;
    free_step++;
    if (epoch_arm) begin
      epoch_arm = 1'b0;
      epoch_running = 1'b1;
      step = 0;
    end else if (epoch_running) begin
      step++;
    end
    if (epoch_running && !sched_done) begin
      run_ops();
    end
    index = epoch_running ? step : free_step;
    next_events(index, valid_next, time_next);
    ev_valid = valid_next;
    ev_time = time_next;
    if (epoch_running) begin
      ev_code_start = (code_period > 0) && ((step - code_origin) % code_period == 0);
    end else begin
      ev_code_start = (code_period > 0) && (free_step % code_period == 0);
    end
  end

  function automatic void run_ops();
    logic [127:0] record;
    longint       record_step;
    logic [7:0]   code;
    while (sched_ptr < SCHED_DEPTH) begin
      record = sched[sched_ptr];
      record_step = longint'({32'd0, record[127:96]});
      code = record[95:88];
      if (record_step > step) begin
        break;
      end
      if (record_step < step) begin
        fail($sformatf("schedule entry %0d for step %0d read late", sched_ptr, record_step));
      end
      sched_ptr++;
      case (code)
        OP_EPOCH: begin
          reseed_events(record[31:0]);
          code_period = 0;
        end
        OP_PROFILE: set_profile(record[79:64], record[63:0]);
        OP_CODE: begin
          code_period = int'(record[87:64]);
          code_origin = step;
        end
        OP_FRAME_END: begin
          if (int'(record[87:64]) != frames_ended) begin
            fail($sformatf("frame table out of order at frame %0d", frames_ended));
          end
          frames_ended++;
          end_pending = int'(record[87:64]);
          end_step[end_pending] = step;
        end
        OP_READY: set_ready(int'(record[87:64]), record[63:0]);
        OP_HEADER: ;
        default: begin
          ahb_queue.push_back(record);
          if (code == OP_POR) begin
            epoch_running = 1'b0;
            break;
          end
          if (code == OP_END) begin
            sched_done = 1'b1;
            break;
          end
        end
      endcase
    end
  endfunction

  // CONTROL
  // Bus transfers, resets and their checks run one at a time in this process, from the rising
  // clk_core edge after the step that scheduled them.
  initial begin
    logic [127:0] record;
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    if ($value$plusargs("seed=%d", seed)) begin
      case_name = $sformatf("%s_s%0d", test_name, seed);
    end
    void'($value$plusargs("period_ns=%f", core_period));
    hclk_phase = 0.37 + 1.25 * real'(seed % 7);
    rd_phase = 0.81 + 1.25 * real'((3 * seed) % 5);
    load_case();

    initial_reset();
    epoch_arm = 1'b1;
    forever begin
      @(posedge clk_core);
      while (ahb_queue.size() > 0) begin
        record = ahb_queue.pop_front();
        execute(record);
      end
    end
  end

  task automatic load_case();
    string path;
    string case_dir;
    // The cases are read from tests/cases unless +cases names the folder of a patched copy.
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    for (int i = 0; i < EXP_DEPTH; i++) begin
      expected[i] = 64'd0;
    end
    for (int i = 0; i < SCHED_DEPTH; i++) begin
      sched[i] = {32'hFFFF_FFFF, OP_END, 88'd0};
    end
    for (int i = 0; i < FRAME_DEPTH; i++) begin
      frame_info[i] = 64'd0;
      end_rd_edge[i] = 0;
      end_step[i] = 0;
    end
    path = {case_dir, "/", case_name, "_sched.hex"};
    $readmemh(path, sched);
    path = {case_dir, "/", case_name, "_frames.hex"};
    $readmemh(path, frame_info);
    path = {case_dir, "/", case_name, "_exp.hex"};
    $readmemh(path, expected);
    if (sched[0][95:88] !== OP_HEADER) begin
      fail($sformatf("no schedule in %s for %s", case_dir, case_name));
      $error("bench failed");
      $finish;
    end
    frame_total = int'(sched[0][87:64]);
    if (frame_total > FRAME_DEPTH) begin
      fail("frame table larger than the bench holds");
    end
    fork
      watchdog(sched[0][31:0]);
    join_none
  endtask

  task automatic watchdog(input logic [31:0] limit_us);
    #(real'(limit_us) * 1000.0);
    fail($sformatf("watchdog: %s still running after %0d us", case_name, limit_us));
    $error("bench failed");
    $finish;
  endtask

  // RESETS
  // por_n falls before the clocks start, so that the asynchronous resets act on an edge. The
  // RTL assertions stay off until por_n is released: from a random start a quadrant's reset
  // synchronizer can have its raw input low from time 0, so it clears only at its first
  // clock edge, and the assertions of that edge would judge the random state.
  task automatic initial_reset();
    $assertoff;
    #0.5;
    por_n = 1'b0;
    hresetn = 1'b0;
    clocks_ready = 1'b1;
    #100.03;
    checks_armed = 1'b1;
    $asserton;
    por_n = 1'b1;
    repeat (2) @(negedge hclk);
    hresetn = 1'b1;
    wait_registers(core_edges);
  endtask

  // Registers answer once the hclk synchronizer has released, and the quadrants are in RUN
  // after their clear. STATUS lags the clk_core side, so it is read only after the clear
  // must have started and is taken when two reads in a row agree.
  task automatic wait_registers(input longint release_edge);
    logic [31:0] value;
    int          attempts;
    int          agreed;
    attempts = 0;
    forever begin
      ahb_transfer(1'b0, REG_ID, 32'd0, 3'd2, 1'b0);
      if (!ahb_error && !ahb_aborted) begin
        break;
      end
      attempts++;
      if (attempts > 40) begin
        fail("ID still answers ERROR 40 transfers after power-on reset");
        break;
      end
    end
    if (ahb_rdata !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h after reset", ahb_rdata));
    end
    while (core_edges < release_edge + 400) begin
      @(posedge clk_core);
    end
    agreed = 0;
    attempts = 0;
    while (agreed < 2) begin
      ahb_read(REG_STATUS, value);
      agreed = (value[15:0] == 16'd0) ? agreed + 1 : 0;
      attempts++;
      if (attempts > 300) begin
        fail($sformatf("quadrants not in RUN after power-on reset, STATUS 0x%08h", value));
        break;
      end
    end
    ahb_expect(REG_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after power-on reset");
    ahb_expect(REG_FRAME_NUM, 32'd0, 32'h0000_FFFF, "FRAME_NUM after power-on reset");
    sink_armed = 1'b1;
  endtask

  task automatic do_por(input logic [127:0] record);
    real    offset;
    real    low;
    real    started;
    int     together;
    longint release_edge;
    offset = real'(record[15:0]) / 10.0;
    low = real'(record[87:64]) / 10.0;
    together = int'(record[31:24]);
    if (record[18]) begin
      // por_n falls while a second QCMD write waits for the first's acknowledge
      ahb_write(REG_QCMD, 32'd0);
      fork
        begin
          repeat (3) @(posedge hclk);
          #(offset + 0.03);
          por_n = 1'b0;
          por_fall = $realtime;
        end
      join_none
      ahb_expect_error(1'b1, REG_QCMD, 32'd0, 3'd2, 1'b0, "QCMD write in wait states at power-on reset");
      started = por_fall;
    end else begin
      // kept off the clock edges, so that zero-delay netlists see the same order
      #(offset + 0.03);
      por_n = 1'b0;
      started = $realtime;
    end
    if (together > 0) begin
      hresetn = 1'b0;
    end
    sink_abort();

    if (record[16]) begin
      ahb_expect_error(1'b1, REG_CTRL, 32'h3, 3'd2, 1'b0, "write during power-on reset");
      ahb_expect_error(1'b1, REG_QCMD, 32'hAA, 3'd2, 1'b0, "QCMD during power-on reset");
      ahb_expect_error(1'b1, REG_COMMIT, 32'h1, 3'd2, 1'b0, "COMMIT during power-on reset");
      ahb_expect_error(1'b0, REG_ID, 32'h0, 3'd2, 1'b0, "read during power-on reset");
    end
    if ($realtime - started < low) begin
      #(low - ($realtime - started));
    end
    por_n = 1'b1;
    release_edge = core_edges;
    if (record[17]) begin
      ahb_expect_error(1'b1, REG_CTRL, 32'h3, 3'd2, 1'b1,
                       "write in the first hclk cycle after power-on reset");
    end
    if (together > 0) begin
      if ($realtime - started < real'(together) * hclk_period) begin
        #(real'(together) * hclk_period - ($realtime - started));
      end
      @(negedge hclk);
      hresetn = 1'b1;
    end
    wait_registers(release_edge);
    epoch_arm = 1'b1;
  endtask

  task automatic release_hresetn(input int cycles);
    #(real'(cycles) * hclk_period);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // While hresetn is low a write to CTRL stays on the bus, and no transfer may be taken.
  task automatic do_hreset(input logic [127:0] record);
    #(real'(record[15:0]) / 10.0);
    hresetn = 1'b0;
    hsel   = 1'b1;
    haddr  = REG_CTRL;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize  = 3'd2;
    hwdata = 32'h3;
    #(real'(record[87:64]) * hclk_period);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hresetn = 1'b1;
    if (record[16]) begin
      // the address phase is on the bus from the release on
      ahb_transfer(1'b1, REG_IRQ_ENABLE, 32'h3, 3'd2, 1'b1);
      if (ahb_error || ahb_aborted) begin
        fail("write in the first hclk cycle after hresetn did not end OKAY");
      end else if (ahb_waits < 1) begin
        fail("write in the first hclk cycle after hresetn took no wait states");
      end
      ahb_expect(REG_IRQ_ENABLE, 32'h3, 32'h3, "write in the first hclk cycle after hresetn");
      ahb_write(REG_IRQ_ENABLE, 32'h0);
    end
    ahb_expect(REG_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after hresetn");
    ahb_expect(REG_FRAME, 32'h0004_0010, 32'hFFFF_FFFF, "FRAME after hresetn");
    if (irq !== 1'b0) begin
      fail("irq high after hresetn");
    end
    watch_status(int'(record[31:24]), "after hresetn");
  endtask

  task automatic do_hreset_after(input logic [127:0] record);
    logic [11:0] addr;
    real         offset;
    addr = record[75:64];
    offset = real'(record[47:32]) / 10.0;
    if (record[77]) begin
      // hresetn falls while the write is on the bus, counted from its address phase
      @(negedge hclk);
      fork
        begin
          #(offset);
          hresetn = 1'b0;
        end
      join_none
      ahb_transfer(1'b1, addr, record[31:0], 3'd2, 1'b1);
      wait (!hresetn);
    end else begin
      ahb_write(addr, record[31:0]);
      #(offset);
      hresetn = 1'b0;
    end
    release_hresetn(int'(record[51:48]));
    if (record[76]) begin
      wait_quadrants(record[7:0], ahb_done_edge, ahb_done_step);
    end
    watch_status(int'(record[59:52]), $sformatf("after hresetn %0.1f ns %s a write of 0x%03h",
                                                offset, record[77] ? "into" : "after", addr));
  endtask

  // hresetn alone makes no command, so no quadrant may leave RUN.
  task automatic watch_status(input int polls, input string what);
    logic [31:0] value;
    for (int i = 0; i < polls; i++) begin
      ahb_read(REG_STATUS, value);
      if (value[15:0] != 16'd0) begin
        fail($sformatf("%s: STATUS 0x%08h shows a quadrant outside RUN", what, value));
        break;
      end
    end
  endtask

  // QUADRANT COMMANDS
  // restart_cycles counts clk_core edges from the end of the QCMD write to the end of the
  // STATUS read that first shows RUN again. STATUS lags the controller and is polled, so the
  // figure is an upper bound on the time to RUN. A restart passes STOP, RESET and CLEAR once
  // each, so a state seen again after a later one means that it started over.
  task automatic wait_quadrants(input logic [7:0] command, input longint start,
                                input int start_step);
    logic [31:0] value;
    logic [3:0]  restart;
    logic [3:0]  stop;
    logic [3:0]  left;
    logic [3:0]  done;
    int          reached [4];
    int          state;
    int          cycles;
    for (int q = 0; q < 4; q++) begin
      restart[q] = command[2 * q + 1];
      stop[q] = command[2 * q] && !command[2 * q + 1];
      reached[q] = 0;
    end
    left = 4'd0;
    done = ~(restart | stop);
    while (done != 4'hF) begin
      ahb_read(REG_STATUS, value);
      for (int q = 0; q < 4; q++) begin
        state = int'(value[4 * q +: 2]);
        if (restart[q] && !done[q] && state != 0) begin
          left[q] = 1'b1;
          if (state < reached[q]) begin
            fail($sformatf("QCMD 0x%02h: u_quad%0d went back from state %0d to %0d", command, q,
                           reached[q], state));
          end
          reached[q] = state;
        end
        if (restart[q] && left[q] && state == 0 && !done[q]) begin
          done[q] = 1'b1;
          cycles = int'(core_edges - start);
          restart_taken[q] = cycles;
          restart_write_step[q] = start_step;
          restart_run_step[q] = step;
          if (cycles > restart_worst) begin
            restart_worst = cycles;
          end
        end
        if (stop[q] && state == 1) begin
          done[q] = 1'b1;
        end
      end
      if (core_edges - start > RESTART_LIMIT) begin
        fail($sformatf("QCMD 0x%02h: quadrants %b not through their command after %0d cycles, STATUS 0x%08h",
                       command, ~done, RESTART_LIMIT, value));
        break;
      end
    end
  endtask

  // A second RESTART while the first is in CLEAR is merged with it, so the quadrant reaches
  // RUN no later than after a single restart. The reference is a restart of its own just
  // before.
  task automatic restart_twice(input logic [7:0] command, input int delay);
    longint first_edge;
    int     first_step;
    int     single [4];
    ahb_write(REG_QCMD, {24'd0, command});
    wait_quadrants(command, ahb_done_edge, ahb_done_step);
    single = restart_taken;
    repeat (40) @(posedge clk_core);

    ahb_write(REG_QCMD, {24'd0, command});
    first_edge = ahb_done_edge;
    first_step = ahb_done_step;
    repeat (delay) @(posedge clk_core);
    ahb_write(REG_QCMD, {24'd0, command});
    wait_quadrants(command, first_edge, first_step);
    for (int q = 0; q < 4; q++) begin
      if (command[2 * q + 1] && restart_taken[q] > single[q] + RESTART_JITTER) begin
        fail($sformatf("u_quad%0d: a second RESTART %0d cycles after the first took it to RUN %0d cycles after the first, against %0d for one",
                       q, delay, restart_taken[q], single[q]));
      end
    end
  endtask

  // A STOP that lands in the CLEAR of a restart leaves the quadrant stopped.
  task automatic stop_in_clear(input int quadrant, input int delay, input int polls);
    logic [31:0] value;
    int          state;
    logic        cleared;
    ahb_write(REG_QCMD, 32'd2 << (2 * quadrant));
    repeat (delay) @(posedge clk_core);
    ahb_write(REG_QCMD, 32'd1 << (2 * quadrant));
    cleared = 1'b0;
    for (int i = 0; i < 200; i++) begin
      ahb_read(REG_STATUS, value);
      state = int'(value[4 * quadrant +: 2]);
      if (state == 3) begin
        cleared = 1'b1;
      end else if (state == 1 && cleared) begin
        break;
      end else if (state == 0 && cleared) begin
        fail($sformatf("u_quad%0d back in RUN before its STOP took effect", quadrant));
        return;
      end
    end
    if (state != 1 || !cleared) begin
      fail($sformatf("u_quad%0d not seen in CLEAR and then STOP (STATUS 0x%08h)", quadrant, value));
      return;
    end
    for (int i = 0; i < polls; i++) begin
      ahb_read(REG_STATUS, value);
      if (value[4 * quadrant +: 2] != 2'd1) begin
        fail($sformatf("u_quad%0d left STOP without a command (STATUS 0x%08h)", quadrant, value));
        break;
      end
    end
  endtask

  // REGISTER CHECKS
  task automatic check_registers();
    logic [31:0] saved;
    ahb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    ahb_expect(12'h030, 32'd0, 32'hFFFF_FFFF, "unmapped read");
    ahb_expect(12'hFFC, 32'd0, 32'hFFFF_FFFF, "unmapped read");
    ahb_write(12'h034, 32'hFFFF_FFFF);
    ahb_expect(12'h034, 32'd0, 32'hFFFF_FFFF, "write to an unmapped address");
    ahb_write(REG_ID, 32'd0);
    ahb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "write to ID");
    ahb_write(REG_ZONE_ACT, 32'd0);

    // committed fields read back as written, with no clamping
    ahb_read(REG_ZONE_CFG + 12'd60, saved);
    ahb_write(REG_ZONE_CFG + 12'd60, 32'h0000_0300);
    ahb_expect(REG_ZONE_CFG + 12'd60, 32'h0000_0300, 32'h0000_033F, "ZONE_CFG[15] read back");
    ahb_write(REG_ZONE_CFG + 12'd60, saved);
    ahb_read(REG_HIST, saved);
    ahb_write(REG_HIST, saved ^ 32'h3);
    ahb_expect(REG_HIST, saved ^ 32'h3, 32'h3, "HIST read back");
    ahb_write(REG_HIST, saved);

    // Wait states come only where the interface note gives them, so a QCMD write with none
    // in flight and the read after it take none.
    repeat (100) @(posedge clk_core);
    ahb_write(REG_QCMD, 32'd0);
    if (ahb_waits != 0) begin
      fail($sformatf("QCMD write with none in flight took %0d wait states", ahb_waits));
    end
    ahb_read(REG_ID, saved);
    if (ahb_waits != 0) begin
      fail($sformatf("read of ID took %0d wait states", ahb_waits));
    end

    // word transfers only
    ahb_read(REG_CTRL, saved);
    ahb_expect_error(1'b1, REG_CTRL, ~saved, 3'd1, 1'b0, "halfword write");
    ahb_expect_error(1'b1, REG_CTRL, ~saved, 3'd0, 1'b0, "byte write");
    ahb_expect_error(1'b0, REG_ID, 32'd0, 3'd0, 1'b0, "byte read");
    ahb_expect(REG_CTRL, saved, 32'hFFFF_FFFF, "CTRL after refused writes");
  endtask

  task automatic check_irq();
    ahb_expect(REG_FRAME_NUM, dumps_since_por, 32'h0000_FFFF, "FRAME_NUM against dumps seen");
    ahb_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "FRAME_DONE after a dump");
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_ENABLE clear");
    end
    ahb_write(REG_IRQ_ENABLE, 32'h1);
    repeat (2) @(posedge hclk);
    if (irq !== 1'b1) begin
      fail("irq low with FRAME_DONE set and enabled");
    end
    ahb_write(REG_IRQ_STATUS, 32'h1);
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0) begin
      fail("irq still high after FRAME_DONE was cleared");
    end
    ahb_expect(REG_IRQ_STATUS, 32'h0, 32'h1, "FRAME_DONE after its clear");
    ahb_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // OPERATIONS
  task automatic execute(input logic [127:0] record);
    int          record_step;
    int          waits;
    logic [7:0]  code;
    logic [31:0] deadline;
    record_step = int'(record[127:96]);
    code = record[95:88];
    if (code != OP_POR && code != OP_END && step - record_step > AHB_SLIP) begin
      fail($sformatf("operation 0x%02h of step %0d started %0d steps late", code, record_step,
                     step - record_step));
    end
    case (code)
      OP_WRITE: begin
        ahb_write(record[75:64], record[31:0]);
        deadline = record[63:32];
        if (deadline != 0 && step - record_step > int'(deadline)) begin
          fail($sformatf("write of 0x%03h for step %0d ended at step %0d, after its deadline",
                         record[75:64], record_step, step));
        end
      end
      OP_READ: ahb_expect(record[75:64], record[31:0], record[63:32],
                          $sformatf("read for step %0d", record_step));
      OP_QCMD: begin
        ahb_write(REG_QCMD, {24'd0, record[7:0]});
        wait_quadrants(record[7:0], ahb_done_edge, ahb_done_step);
      end
      OP_WRITE2: begin
        // The first is sent no earlier than three hclk cycles after its capture, and its
        // acknowledge then crosses back, so the second waits at least four cycles.
        ahb_write_pair(record[75:64], record[31:0], record[63:32], waits);
        if (waits < 4) begin
          fail($sformatf("second write to 0x%03h took %0d wait states, too few to wait for the first's acknowledge",
                         record[75:64], waits));
        end
        if (record[75:64] == REG_QCMD) begin
          wait_quadrants(record[39:32], ahb_done_edge, ahb_done_step);
        end
      end
      OP_RESTART2: restart_twice(record[71:64], int'(record[15:0]));
      OP_STOP_CLEAR: stop_in_clear(int'(record[65:64]), int'(record[15:0]), int'(record[31:16]));
      OP_HRESET: do_hreset(record);
      OP_HRESET_AFTER: do_hreset_after(record);
      OP_POR: begin
        if (record[19]) begin
          por_restart_done(record);
        end else begin
          do_por(record);
        end
      end
      OP_RESTART_DONE: restart_done_op(record);
      OP_AHBCHK: begin
        case (int'(record[87:64]))
          1: check_registers();
          2: check_irq();
          default: fail("unknown register check");
        endcase
      end
      OP_END: finish_run();
      default: fail($sformatf("unknown operation 0x%02h", code));
    endcase
  endtask

  task automatic finish_run();
    longint limit;
    limit = core_edges + 8000;
    while (dump_index < frame_total && core_edges < limit) begin
      @(posedge clk_core);
    end
    if (dump_index < frame_total) begin
      fail($sformatf("%0d of %0d dumps received (beat %0d of the next)", dump_index, frame_total,
                     beat_index));
    end
    repeat (400) @(posedge clk_rd);
    if (updates_per_us >= 0.0) begin
      $display("FIGURE updates_per_us %0d", int'(updates_per_us));
    end
    if (dump_rd_worst >= 0) begin
      $display("FIGURE dump_rd_cycles %0d", dump_rd_worst);
    end
    if (restart_worst >= 0) begin
      $display("FIGURE restart_cycles %0d", restart_worst);
    end
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors in %s", errors, case_name);
      $error("bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // PROTOCOL ASSERTIONS
  stream_hold: assert property (@(posedge clk_rd) disable iff (!sink_armed || !por_n)
    rdo_valid && !rdo_ready |=> rdo_valid && $stable(rdo_data) && $stable(rdo_last))
    else fail("rdo_data or rdo_last changed, or rdo_valid fell, while rdo_ready was low");

  valid_in_reset: assert property (@(posedge clk_rd) disable iff (!checks_armed)
    !por_n |-> !rdo_valid)
    else fail("rdo_valid high while power-on reset is asserted");

  ready_in_bus_reset: assert property (@(posedge hclk) disable iff (!checks_armed)
    !hresetn |-> hreadyout)
    else fail("hreadyout low while hresetn is low");

endmodule
