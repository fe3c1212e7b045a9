// RESTART_DONE
// IRQ_STATUS[2] is set by the status snapshot that first shows a quadrant back in RUN, and
// STATUS always shows the latest snapshot. Reads therefore go in pairs, IRQ_STATUS and then
// STATUS, and a set bit is wrong when the STATUS read of its pair shows no restarted quadrant
// back in RUN.

longint hclk_count = 0;        // rising hclk edges so far
logic   irq_after [256];       // irq after each of the last 256 edges
logic   irq_watch = 1'b0;
longint irq_first_high = -1;   // first edge after which irq was high while watched

always @(posedge hclk) begin
  hclk_count++;
end

always @(negedge hclk) begin
  irq_after[int'(hclk_count % 256)] = irq;
  if (irq_watch && irq === 1'b1 && irq_first_high < 0) begin
    irq_first_high = hclk_count;
  end
end

// valid for edges before the last falling edge
function automatic logic irq_on(input longint number);
  return irq_after[int'(number % 256)];
endfunction

function automatic string command_name(input logic [7:0] command);
  return $sformatf("QCMD 0x%02h", command);
endfunction

// write, then the number of the edge that ended it
task automatic ahb_write_edge(input logic [11:0] addr, input logic [31:0] value,
                              output longint number);
  ahb_write(addr, value);
  @(negedge hclk);
  number = hclk_count;
endtask

// write with its data phase ending on a given edge
task automatic ahb_write_on(input logic [11:0] addr, input logic [31:0] value,
                            input longint number);
  do begin
    @(negedge hclk);
  end while (hclk_count < number - 2);
  if (hclk_count != number - 2) begin
    fail($sformatf("write of 0x%03h meant for edge %0d started after edge %0d", addr, number,
                   hclk_count));
  end
  ahb_transfer(1'b1, addr, value, 3'd2, 1'b1);
  @(negedge hclk);
  if (ahb_error || ahb_aborted || hclk_count != number) begin
    fail($sformatf("write of 0x%03h meant for edge %0d ended at edge %0d%s", addr, number,
                   hclk_count, ahb_error ? " with ERROR" : ""));
  end
endtask

// clear RESTART_DONE alone
task automatic restart_done_clear(input string what);
  logic [31:0] earlier;
  logic [31:0] later;
  ahb_read(REG_IRQ_STATUS, earlier);
  ahb_write(REG_IRQ_STATUS, 32'h4);
  ahb_read(REG_IRQ_STATUS, later);
  if (later[2]) begin
    fail($sformatf("%s: RESTART_DONE still set after a write of 1", what));
  end
  if ((earlier[1:0] & ~later[1:0]) != 2'b00) begin
    fail($sformatf("%s: a write of 0x4 to IRQ_STATUS took it from 0x%08h to 0x%08h", what,
                   earlier, later));
  end
  if (later[31:3] != '0) begin
    fail($sformatf("%s: IRQ_STATUS reads 0x%08h", what, later));
  end
endtask

// pairs until the restarted quadrants are back in RUN and the stopped ones in STOP
task automatic restart_done_watch(input logic [3:0] restart, input logic [3:0] stop,
                                  input logic [3:0] left_before, input string what);
  logic [31:0] flags;
  logic [31:0] status;
  logic [15:0] others;
  logic [15:0] mask;
  logic [3:0]  left;
  logic [3:0]  back;
  logic [3:0]  done;
  longint      start;
  int          state;
  logic        first;
  left = left_before;
  done = ~(restart | stop);
  mask = 16'd0;
  for (int q = 0; q < 4; q++) begin
    if (done[q]) begin
      mask[4 * q +: 2] = 2'b11;
    end
  end
  start = hclk_count;
  first = 1'b1;
  while (done != 4'hF) begin
    ahb_read(REG_IRQ_STATUS, flags);
    ahb_read(REG_STATUS, status);
    if (first) begin
      others = status[15:0] & mask;
      first = 1'b0;
    end else if ((status[15:0] & mask) != others) begin
      fail($sformatf("%s: STATUS 0x%08h, a quadrant without a command changed state", what,
                     status));
    end
    for (int q = 0; q < 4; q++) begin
      state = int'(status[4 * q +: 2]);
      if ((restart[q] || stop[q]) && state != 0) begin
        left[q] = 1'b1;
      end
      back[q] = restart[q] && left[q] && state == 0;
      if (back[q] || (stop[q] && state == 1)) begin
        done[q] = 1'b1;
      end
    end
    if (flags[2] && back == 4'd0) begin
      fail($sformatf("%s: RESTART_DONE set while STATUS 0x%08h shows no restarted quadrant back in RUN",
                     what, status));
    end
    if (hclk_count - start > 300) begin
      fail($sformatf("%s: quadrants %b not through the command after 300 hclk cycles, STATUS 0x%08h",
                     what, ~done, status));
      break;
    end
  end
endtask

// no second set
task automatic restart_done_quiet(input int polls, input logic [15:0] states, input string what);
  logic [31:0] flags;
  logic [31:0] status;
  for (int i = 0; i < polls; i++) begin
    ahb_read(REG_IRQ_STATUS, flags);
    ahb_read(REG_STATUS, status);
    if (flags[2]) begin
      fail($sformatf("%s: RESTART_DONE set again, read %0d after its clear", what, i));
      break;
    end
    if (status[15:0] != states) begin
      fail($sformatf("%s: STATUS 0x%08h, expected quadrant states 0x%04h", what, status, states));
      break;
    end
  end
endtask

function automatic logic [15:0] final_states(input logic [7:0] command, input logic [15:0] now);
  logic [15:0] states;
  states = now;
  for (int q = 0; q < 4; q++) begin
    if (command[2 * q + 1]) begin
      states[4 * q +: 2] = 2'd0;
    end else if (command[2 * q]) begin
      states[4 * q +: 2] = 2'd1;
    end
  end
  return states;
endfunction

// irq one cycle behind IRQ_STATUS
task automatic irq_falls(input longint number, input string what);
  repeat (2) @(negedge hclk);
  if (irq_on(number) !== 1'b1 || irq_on(number + 1) !== 1'b0) begin
    fail($sformatf("%s: irq %0b and %0b after the two edges from the clear, expected 1 then 0",
                   what, irq_on(number), irq_on(number + 1)));
  end
endtask

task automatic irq_expect(input logic value, input string what);
  repeat (2) @(negedge hclk);
  if (irq !== value) begin
    fail($sformatf("%s: irq %0b, expected %0b", what, irq, value));
  end
endtask

// OPERATIONS
task automatic restart_done_command(input logic [127:0] record);
  logic [7:0]  command;
  logic [3:0]  restart;
  logic [3:0]  stop;
  logic [31:0] value;
  logic [31:0] status;
  logic        enable;
  logic        expect_set;
  longint      clear_edge;
  string       what;
  command = record[71:64];
  enable = record[24];
  expect_set = record[25];
  what = command_name(command);
  for (int q = 0; q < 4; q++) begin
    restart[q] = command[2 * q + 1];
    stop[q] = command[2 * q] && !command[2 * q + 1];
  end

  ahb_write(REG_IRQ_ENABLE, {29'd0, enable, 2'b00});
  restart_done_clear(what);
  ahb_read(REG_STATUS, status);

  // command
  irq_first_high = -1;
  irq_watch = 1'b1;
  ahb_write(REG_QCMD, {24'd0, command});
  if (record[15:0] != 16'd0) begin
    // a second RESTART while the first is outside RUN is merged with it
    repeat (int'(record[15:0])) @(posedge clk_core);
    ahb_write(REG_QCMD, {24'd0, command});
  end
  restart_done_watch(restart, stop, 4'd0, what);

  // outcome and irq
  ahb_read(REG_IRQ_STATUS, value);
  if (value[2] !== expect_set) begin
    fail($sformatf("%s: RESTART_DONE %0b once the quadrants are through, expected %0b", what,
                   value[2], expect_set));
  end
  irq_expect(expect_set && enable, what);
  irq_watch = 1'b0;
  if (!enable && irq_first_high >= 0) begin
    fail($sformatf("%s: irq high after edge %0d with IRQ_ENABLE[2] clear", what, irq_first_high));
  end

  // set once
  ahb_write_edge(REG_IRQ_STATUS, 32'h4, clear_edge);
  if (expect_set && enable) begin
    irq_falls(clear_edge, what);
  end
  restart_done_quiet(int'(record[23:16]), final_states(command, status[15:0]), what);
  ahb_write(REG_IRQ_ENABLE, 32'h0);
endtask

task automatic restart_done_hreset(input logic [127:0] record);
  logic [7:0]  command;
  logic [3:0]  restart;
  logic [31:0] value;
  logic [31:0] status;
  logic        expect_set;
  longint      write_edge;
  longint      clear_edge;
  longint      released;
  int          returns;
  int          quadrant;
  int          attempts;
  string       what;
  command = record[71:64];
  expect_set = record[25];
  returns = int'(record[28:27]);
  for (int q = 0; q < 4; q++) begin
    restart[q] = command[2 * q + 1];
    if (restart[q]) begin
      quadrant = q;
    end
  end
  what = $sformatf("%s across hresetn", command_name(command));

  restart_done_clear(what);
  ahb_write_edge(REG_QCMD, {24'd0, command}, write_edge);
  restart_write_step[quadrant] = ahb_done_step;
  if (returns == RD_RETURNS_WITHIN) begin
    // The command is sent once hresetn has stayed high for three cycles after its capture,
    // and the quadrant leaves RUN at least two cycles after that, so hresetn falls between.
    while (hclk_count < write_edge + 4) begin
      @(negedge hclk);
    end
  end else begin
    attempts = 0;
    do begin
      ahb_read(REG_STATUS, value);
      attempts++;
    end while (value[4 * quadrant +: 2] == 2'd0 && attempts < 100);
    if (value[4 * quadrant +: 2] == 2'd0) begin
      fail($sformatf("%s: u_quad%0d not seen outside RUN", what, quadrant));
    end
    @(negedge hclk);
  end

  // hresetn pulse
  hresetn = 1'b0;
  repeat (int'(record[15:0])) @(negedge hclk);
  hresetn = 1'b1;
  released = hclk_count;
  restart_run_step[quadrant] = step;

  // first cycle after the release
  ahb_transfer(1'b1, REG_IRQ_ENABLE, 32'h4, 3'd2, 1'b1);
  if (ahb_error || ahb_aborted) begin
    fail($sformatf("%s: write in the first hclk cycle after hresetn did not end OKAY", what));
  end else if (ahb_waits < 1) begin
    fail($sformatf("%s: write in the first hclk cycle after hresetn took no wait states", what));
  end

  // return seen after the pulse or before its end
  ahb_read(REG_STATUS, status);
  if (returns == RD_RETURNS_AFTER) begin
    if (status[4 * quadrant +: 2] == 2'd0) begin
      fail($sformatf("%s: u_quad%0d already back in RUN when hresetn rose", what, quadrant));
    end
    restart_done_watch(restart, 4'd0, restart, what);
    ahb_read(REG_IRQ_STATUS, value);
  end else begin
    if (status[15:0] != 16'd0) begin
      fail($sformatf("%s: STATUS 0x%08h after hresetn, expected every quadrant back in RUN",
                     what, status));
    end
    do begin
      ahb_read(REG_IRQ_STATUS, value);
    end while (value[2] != expect_set && hclk_count - released < RD_SET_LIMIT);
  end
  if (value[2] !== expect_set) begin
    fail($sformatf("%s: RESTART_DONE %0b %0d hclk cycles after hresetn rose, expected %0b",
                   what, value[2], hclk_count - released, expect_set));
  end
  irq_expect(expect_set, what);
  ahb_expect(REG_IRQ_ENABLE, 32'h4, 32'hFFFF_FFFF, $sformatf("%s: IRQ_ENABLE", what));

  // set once
  if (expect_set) begin
    ahb_write_edge(REG_IRQ_STATUS, 32'h4, clear_edge);
    irq_falls(clear_edge, what);
  end
  restart_done_quiet(int'(record[23:16]), 16'd0, what);
  ahb_write(REG_IRQ_ENABLE, 32'h0);
endtask

task automatic restart_done_hreset_alone(input logic [127:0] record);
  logic [31:0] value;
  string       what;
  what = "hresetn alone";
  ahb_read(REG_IRQ_STATUS, value);
  if (value[2] !== record[26]) begin
    fail($sformatf("%s: RESTART_DONE %0b before the pulse, expected %0b", what, value[2],
                   record[26]));
  end
  ahb_write(REG_IRQ_ENABLE, 32'h4);
  irq_expect(record[26], what);

  // hresetn pulse
  @(negedge hclk);
  hresetn = 1'b0;
  #1;
  if (irq !== 1'b0) begin
    fail($sformatf("%s: irq %0b while hresetn is low", what, irq));
  end
  repeat (int'(record[15:0])) @(negedge hclk);
  hresetn = 1'b1;

  // cleared, and no set after it
  ahb_read(REG_IRQ_STATUS, value);
  if (value[2] !== record[25]) begin
    fail($sformatf("%s: RESTART_DONE %0b after the pulse, expected %0b", what, value[2],
                   record[25]));
  end
  ahb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: IRQ_ENABLE", what));
  ahb_write(REG_IRQ_ENABLE, 32'h4);
  irq_first_high = -1;
  irq_watch = 1'b1;
  restart_done_quiet(int'(record[23:16]), 16'd0, what);
  irq_watch = 1'b0;
  if (irq_first_high >= 0) begin
    fail($sformatf("%s: irq high after edge %0d", what, irq_first_high));
  end
  ahb_write(REG_IRQ_ENABLE, 32'h0);
endtask

task automatic restart_done_registers(input logic [127:0] record);
  logic [31:0] value;
  longint      clear_edge;
  string       what;
  what = "IRQ registers";
  ahb_read(REG_IRQ_STATUS, value);
  if (value[2] !== record[26] || (record[29] && !value[0])) begin
    fail($sformatf("%s: IRQ_STATUS 0x%08h, expected RESTART_DONE %0b%s", what, value,
                   record[26], record[29] ? " and FRAME_DONE" : ""));
  end

  // clearing
  ahb_write(REG_IRQ_ENABLE, 32'h0);
  ahb_write(REG_IRQ_STATUS, 32'h0);
  ahb_expect(REG_IRQ_STATUS, value, 32'h7, "a write of 0 to IRQ_STATUS");
  ahb_write(REG_IRQ_STATUS, 32'h3);
  ahb_expect(REG_IRQ_STATUS, {29'd0, value[2], 2'b00}, 32'hFFFF_FFFF,
             "a write of 0x3 to IRQ_STATUS");

  // IRQ_ENABLE and irq
  ahb_write(REG_IRQ_ENABLE, 32'h3);
  irq_expect(1'b0, "IRQ_ENABLE 0x3 with RESTART_DONE alone");
  ahb_write(REG_IRQ_ENABLE, 32'h4);
  ahb_expect(REG_IRQ_ENABLE, 32'h4, 32'hFFFF_FFFF, "IRQ_ENABLE read back");
  irq_expect(value[2], "IRQ_ENABLE[2] written while RESTART_DONE is set");
  ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
  ahb_expect(REG_IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE of all ones read back");
  irq_expect(value[2], "IRQ_ENABLE of all ones");
  ahb_write(REG_IRQ_ENABLE, 32'h0);
  ahb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE cleared");
  irq_expect(1'b0, "IRQ_ENABLE cleared");
  ahb_write(REG_IRQ_ENABLE, 32'h4);
  irq_expect(value[2], "IRQ_ENABLE[2] set again");

  // clear with irq enabled
  ahb_write_edge(REG_IRQ_STATUS, 32'h4, clear_edge);
  if (value[2]) begin
    irq_falls(clear_edge, "RESTART_DONE cleared");
  end
  ahb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "RESTART_DONE cleared");
  ahb_write(REG_IRQ_ENABLE, 32'h0);
endtask

// Restarts, each with a write of 1 to RESTART_DONE aimed at the edge of its set. irq rises
// one cycle after IRQ_STATUS, so every trial finds that edge afterwards from irq. The snapshot
// crossing moves the set by a few edges from one restart to the next, so each trial aims at
// the distance from the QCMD write seen most often so far, and at least one must hit it.
task automatic restart_done_same_cycle(input logic [127:0] record);
  logic [7:0]  command;
  logic [3:0]  restart;
  logic [31:0] value;
  logic        expect_set;
  longint      write_edge;
  longint      target;
  longint      set_edge;
  int          offset;
  int          distance;
  int          seen [128];
  int          meets;
  string       what;
  command = record[71:64];
  for (int q = 0; q < 4; q++) begin
    restart[q] = command[2 * q + 1];
  end
  what = $sformatf("%s with a clear at its set", command_name(command));
  ahb_write(REG_IRQ_ENABLE, 32'h4);
  restart_done_clear(what);
  offset = 0;
  meets = 0;
  for (int i = 0; i < 128; i++) begin
    seen[i] = 0;
  end

  for (int trial = 0; trial <= int'(record[15:0]); trial++) begin
    irq_first_high = -1;
    irq_watch = 1'b1;
    ahb_write_edge(REG_QCMD, {24'd0, command}, write_edge);
    target = write_edge + offset;
    if (trial > 0) begin
      ahb_write_on(REG_IRQ_STATUS, 32'h4, target);
    end
    restart_done_watch(restart, 4'd0, (trial > 0) ? restart : 4'd0, what);
    repeat (2) @(negedge hclk);
    irq_watch = 1'b0;
    if (irq_first_high < 0) begin
      fail($sformatf("%s: trial %0d, the return to RUN never reached irq", what, trial));
      break;
    end
    set_edge = irq_first_high - 1;

    // outcome
    if (trial > 0) begin
      expect_set = (target <= set_edge);
      ahb_read(REG_IRQ_STATUS, value);
      if (value[2] !== expect_set) begin
        fail($sformatf("%s: trial %0d, clear at edge %0d and set at %0d left RESTART_DONE %0b",
                       what, trial, target - write_edge, set_edge - write_edge, value[2]));
      end
      if (target > set_edge && (irq_on(target) !== 1'b1 || irq_on(target + 1) !== 1'b0)) begin
        fail($sformatf("%s: trial %0d, irq did not fall one cycle after the clear", what, trial));
      end
      if (target == set_edge) begin
        meets++;
      end
    end
    // aim of the next trial
    distance = int'(set_edge - write_edge);
    if (distance >= 0 && distance < 128) begin
      seen[distance]++;
      if (seen[distance] > seen[offset]) begin
        offset = distance;
      end
    end
    ahb_write(REG_IRQ_STATUS, 32'h4);
    irq_expect(1'b0, what);
  end
  if (meets == 0) begin
    fail($sformatf("%s: no trial put the clear on the edge of the set (%0d edges after the QCMD write)",
                   what, offset));
  end
  ahb_write(REG_IRQ_ENABLE, 32'h0);
endtask

task automatic restart_done_op(input logic [127:0] record);
  case (int'(record[79:72]))
    RD_COMMAND:      restart_done_command(record);
    RD_HRESET:       restart_done_hreset(record);
    RD_HRESET_ALONE: restart_done_hreset_alone(record);
    RD_REGISTERS:    restart_done_registers(record);
    RD_SAME_CYCLE:   restart_done_same_cycle(record);
    default:         fail("unknown RESTART_DONE operation");
  endcase
endtask

// POWER-ON RESET
// As do_por, but the access in the first hclk cycle after the later release is an
// IRQ_ENABLE write. It gets ERROR after por_n alone, and wait states and OKAY after a late
// hresetn.
task automatic por_restart_done(input logic [127:0] record);
  logic [31:0] flags;
  logic [31:0] status;
  real         offset;
  real         low;
  real         started;
  int          together;
  int          attempts;
  longint      release_edge;
  longint      seen;
  logic        enabled;
  string       what;
  offset = real'(record[15:0]) / 10.0;
  low = real'(record[87:64]) / 10.0;
  together = int'(record[31:24]);
  what = $sformatf("power-on reset, hresetn %0d hclk cycles", together);

  // resets
  #(offset + 0.03);
  por_n = 1'b0;
  started = $realtime;
  if (together > 0) begin
    hresetn = 1'b0;
  end
  sink_abort();
  if ($realtime - started < low) begin
    #(low - ($realtime - started));
  end
  por_n = 1'b1;
  release_edge = core_edges;
  enabled = 1'b0;
  if (together == 0 && record[17]) begin
    ahb_expect_error(1'b1, REG_IRQ_ENABLE, 32'h4, 3'd2, 1'b1,
                     "IRQ_ENABLE write in the first hclk cycle after power-on reset");
    if (ahb_waits != 1) begin
      fail($sformatf("%s: ERROR after %0d wait states, expected the two-cycle response", what,
                     ahb_waits));
    end
  end
  if (together > 0) begin
    if ($realtime - started < real'(together) * hclk_period) begin
      #(real'(together) * hclk_period - ($realtime - started));
    end
    @(negedge hclk);
    hresetn = 1'b1;
    if (record[17] && record[21]) begin
      ahb_transfer(1'b1, REG_IRQ_ENABLE, 32'h4, 3'd2, 1'b1);
      if (ahb_error || ahb_aborted) begin
        fail($sformatf("%s: write in the first hclk cycle after hresetn did not end OKAY", what));
      end else if (ahb_waits < 1) begin
        fail($sformatf("%s: write in the first hclk cycle after hresetn took no wait states",
                       what));
      end
      enabled = 1'b1;
    end
  end

  // registers answer
  attempts = 0;
  do begin
    ahb_transfer(1'b0, REG_ID, 32'd0, 3'd2, 1'b0);
    attempts++;
  end while ((ahb_error || ahb_aborted) && attempts < 40);
  // no set before the first RUN
  attempts = 0;
  forever begin
    ahb_read(REG_IRQ_STATUS, flags);
    ahb_read(REG_STATUS, status);
    if (flags[2] && status[1:0] != 2'd0 && status[5:4] != 2'd0 && status[9:8] != 2'd0
        && status[13:12] != 2'd0) begin
      fail($sformatf("%s: RESTART_DONE set while STATUS 0x%08h shows no quadrant in RUN", what,
                     status));
    end
    if (status[15:0] == 16'd0) begin
      break;
    end
    attempts++;
    if (attempts > 300) begin
      fail($sformatf("%s: quadrants not in RUN, STATUS 0x%08h", what, status));
      break;
    end
  end
  // set by the first RUN after both resets
  seen = hclk_count;
  while (flags[2] != record[20] && hclk_count - seen < RD_SET_LIMIT) begin
    ahb_read(REG_IRQ_STATUS, flags);
  end
  if (flags[2] !== record[20]) begin
    fail($sformatf("%s: RESTART_DONE %0b %0d hclk cycles after STATUS showed every quadrant in RUN, expected %0b",
                   what, flags[2], hclk_count - seen, record[20]));
  end
  ahb_expect(REG_IRQ_ENABLE, {29'd0, enabled, 2'b00}, 32'hFFFF_FFFF,
             $sformatf("%s: IRQ_ENABLE", what));
  irq_expect(flags[2] && enabled, what);
  ahb_write(REG_IRQ_ENABLE, 32'h0);

  wait_registers(release_edge);
  epoch_arm = 1'b1;
endtask
