`timescale 1ns / 1ps

module ccr_xcheck_tb;

  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_FRAME      = 12'h008;
  localparam logic [11:0] REG_COMMIT     = 12'h010;
  localparam logic [11:0] REG_QCMD       = 12'h014;
  localparam logic [11:0] REG_STATUS     = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;
  localparam int          CODE_CYCLES    = 64;       // clk_core cycles between code starts
  localparam real         POR_MIN_NS     = 60.0;     // the specification's shortest por_n pulse

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic hclk     = 1'b0;
  logic clk_rd   = 1'b0;
  logic por_n;                       // driven from time 0 by the sequence below
  logic hresetn;

  always #3.75 clk_core = ~clk_core;

  initial begin
    #0.37;
    forever #10.0 hclk = ~hclk;
  end

  initial begin
    #0.81;
    forever #5.0 clk_rd = ~clk_rd;
  end

  // DUT
  logic [127:0]  ev_valid      = '0;
  logic [1535:0] ev_time       = '0;
  logic          ev_code_start = 1'b0;
  logic          hsel          = 1'b0;
  logic [11:0]   haddr         = '0;
  logic [1:0]    htrans        = 2'b00;
  logic          hwrite        = 1'b0;
  logic [31:0]   hwdata        = '0;
  logic          hreadyout;
  logic [31:0]   hrdata;
  logic          hresp;
  logic          irq;
  logic [63:0]   rdo_data;
  logic          rdo_valid;
  logic          rdo_last;
  logic [19:0]   scan_out;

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
    .hsize         (3'd2),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .irq           (irq),
    .rdo_data      (rdo_data),
    .rdo_valid     (rdo_valid),
    .rdo_last      (rdo_last),
    .rdo_ready     (1'b1),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  // The quadrants' clear handshake is read at the quadrant ports, which RTL and netlist share.
  logic [8:0] control;
  string      control_names [9] = '{"hreadyout", "hresp", "irq", "rdo_valid", "rdo_last",
                                    "u_quad0.ctl_clear_done", "u_quad1.ctl_clear_done",
                                    "u_quad2.ctl_clear_done", "u_quad3.ctl_clear_done"};
  logic       armed = 1'b0;
  int         unknowns = 0;
  int         samples = 0;
  int         beats = 0;
  int         dumps = 0;

  assign control = {dut.u_quad3.ctl_clear_done, dut.u_quad2.ctl_clear_done, dut.u_quad1.ctl_clear_done,
                    dut.u_quad0.ctl_clear_done, rdo_last, rdo_valid, irq, hresp, hreadyout};

  // Outputs are read at falling edges, where a zero-delay netlist has settled.
  task automatic sample(input string clock);
    if (!armed)
      return;
    samples++;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if ($isunknown(control[bit_index])) begin
        unknowns++;
        if (unknowns <= 10)
          $display("%0.2f ns: %s is %b at the falling edge of %s", $realtime, control_names[bit_index],
                   control[bit_index], clock);
      end
    end
  endtask

  // Interrupt registers read over the bus, every bit of which must be known
  task automatic read_known(input logic [11:0] addr, input string name);
    logic [31:0] value;
    ahb(1'b0, addr, 32'h0, value);
    if ($isunknown(value)) begin
      unknowns++;
      $display("%0.2f ns: %s reads %b", $realtime, name, value);
    end
  endtask

  always @(negedge clk_core) sample("clk_core");
  always @(negedge hclk) sample("hclk");
  always @(negedge clk_rd) sample("clk_rd");

  always @(posedge clk_rd) begin
    if (armed && rdo_valid === 1'b1) begin
      beats++;
      if (rdo_last === 1'b1)
        dumps++;
    end
  end

  // EVENTS
  // Sparse random events and a code start every CODE_CYCLES cycles, changed at falling edges.
  int core_cycle = 0;
  logic events_on = 1'b0;

  always @(negedge clk_core) begin
    core_cycle++;
    ev_code_start <= events_on && (core_cycle % CODE_CYCLES == 0);
    for (int channel = 0; channel < 128; channel++) begin
      ev_valid[channel] <= events_on && ($urandom_range(15) == 0);
      ev_time[12 * channel +: 12] <= 12'($urandom_range(4095));
    end
  end

  // AHB-LITE
  task automatic ahb(input logic write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waits;
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = addr;
    htrans = 2'b10;
    hwrite = write;
    waits  = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 200);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = wdata;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 400);
    rdata = hrdata;
    if (waits >= 400)
      $display("%0.2f ns: AHB access to 0x%03h never completed", $realtime, addr);
  endtask

  // SEQUENCE
  logic [31:0] rdata;
  initial begin
    // Power-on reset with every clock running, then the bus reset alone. With +no_reset
    // neither reset is ever asserted, which the check must catch. The resets start unknown
    // and not high, so that a netlist sees no reset edge at time 0 in that run.
    por_n   = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
    hresetn = por_n;
    #(POR_MIN_NS);
    armed = 1'b1;
    #(200.0 - POR_MIN_NS);
    por_n = 1'b1;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    repeat (20) @(posedge hclk);

    read_known(REG_IRQ_STATUS, "IRQ_STATUS");
    read_known(REG_IRQ_ENABLE, "IRQ_ENABLE");

    // One short frame and its dump, with every interrupt source enabled
    ahb(1'b1, REG_IRQ_ENABLE, 32'h7, rdata);
    ahb(1'b1, REG_FRAME, {8'd0, 8'd8, 16'd1}, rdata);
    ahb(1'b1, REG_CTRL, 32'h1, rdata);
    ahb(1'b1, REG_COMMIT, 32'h1, rdata);
    events_on = 1'b1;
    fork
      wait (dumps > 0);
      #40000.0;
    join_any
    disable fork;
    ahb(1'b1, REG_CTRL, 32'h0, rdata);
    ahb(1'b1, REG_COMMIT, 32'h1, rdata);
    ahb(1'b1, REG_IRQ_STATUS, 32'h7, rdata);

    // A restart of one quadrant, a bus reset alone, and a read back
    ahb(1'b1, REG_QCMD, 32'h8, rdata);
    repeat (300) @(posedge clk_core);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    repeat (5) @(posedge hclk);
    ahb(1'b0, REG_STATUS, 32'h0, rdata);
    read_known(REG_IRQ_STATUS, "IRQ_STATUS");
    read_known(REG_IRQ_ENABLE, "IRQ_ENABLE");
    repeat (20) @(posedge hclk);

    // VERDICT
    $display("%0d samples, %0d unknown, %0d stream beats, %0d dumps", samples, unknowns, beats, dumps);
    if (unknowns != 0) begin
      $display("XCHECK FAIL: a control output was unknown after reset");
      $error("control output unknown");
    end else if (dumps == 0) begin
      $display("XCHECK FAIL: no dump reached the stream, so the run is too short to judge");
      $error("no dump");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
