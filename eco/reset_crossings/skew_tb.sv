// hresetn that reaches hreadyout before the bus state, while a second QCMD write waits.
`timescale 1ns / 1ps

module skew_tb;

  localparam logic [11:0] REG_QCMD   = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [31:0] FIRST      = 32'h04;   // STOP u_quad1
  localparam logic [31:0] SECOND     = 32'h30;   // RESTART u_quad2
  localparam real         SKEW       = 0.1;      // ns either side of edge 5

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic hclk     = 1'b0;
  logic clk_rd   = 1'b0;
  logic por_n    = 1'b1;
  logic hresetn  = 1'b1;

  initial forever #3.75 clk_core = ~clk_core;
  initial begin
    #0.37;
    forever #10.0 hclk = ~hclk;
  end
  initial begin
    #0.81;
    forever #5.0 clk_rd = ~clk_rd;
  end

  // DUT
  logic        hsel   = 1'b0;
  logic [11:0] haddr  = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;
  logic [63:0] rdo_data;
  logic        rdo_valid;
  logic        rdo_last;
  logic [19:0] scan_out;

  ccr_top dut (
    .clk_core      (clk_core),
    .hclk          (hclk),
    .clk_rd        (clk_rd),
    .por_n         (por_n),
    .hresetn       (hresetn),
    .ev_valid      (128'd0),
    .ev_time       (1536'd0),
    .ev_code_start (1'b0),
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

  // CHECKS
  int   errors = 0;
  int   commands = 0;
  logic watching = 1'b0;

  function automatic void fail(input string message);
    $display("SKEW FAIL: %s (at %0.1f ns)", message, $realtime);
    errors++;
  endfunction

  // commands as the controller takes them
  always @(posedge clk_core) begin
    if (watching && dut.core_qcmd_valid) begin
      commands++;
      $display("clk_core side took QCMD 0x%02h at %0.1f ns", dut.core_qcmd_data, $realtime);
      if (dut.core_qcmd_data !== FIRST[7:0]) begin
        fail($sformatf("clk_core side took QCMD 0x%02h, expected 0x%02h", dut.core_qcmd_data,
                       FIRST[7:0]));
      end
    end
  end

  always @(posedge clk_core) begin
    if (watching && dut.quad_state[5:4] !== 2'd0) begin
      fail($sformatf("u_quad2 left RUN (state %0d)", dut.quad_state[5:4]));
      watching = 1'b0;
    end
  end

  // AHB-LITE MASTER
  task automatic wait_ready();
    int waits;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (!hreadyout && waits < 200);
    if (!hreadyout) begin
      fail("hreadyout low for 200 cycles");
    end
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] value);
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = addr;
    htrans = 2'b10;
    hwrite = 1'b0;
    wait_ready();
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    wait_ready();
    value = hrdata;
    if (hresp) begin
      fail($sformatf("read of 0x%03h ended with ERROR", addr));
    end
  endtask

  task automatic wait_states(input logic [15:0] states, input string what);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      read(REG_STATUS, value);
      polls++;
    end while (value[15:0] !== states && polls < 100);
    if (value[15:0] !== states) begin
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%04h", what, value, states));
    end
  endtask

  // CASE
  real edge0;

  initial begin
    logic [31:0] value;

    // power-on reset with both resets released
    #0.5;
    por_n = 1'b0;
    hresetn = 1'b0;
    #100.0;
    por_n = 1'b1;
    repeat (2) @(negedge hclk);
    hresetn = 1'b1;
    #2000.0;
    wait_states(16'h0000, "after power-on reset");
    watching = 1'b1;

    // write A, and write B in its data phase
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = REG_QCMD;
    htrans = 2'b10;
    hwrite = 1'b1;
    wait_ready();
    @(negedge hclk);
    hwdata = FIRST;
    wait_ready();
    edge0 = $realtime;
    if (hresp) begin
      fail("write A ended with ERROR");
    end
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = SECOND;

    // B waits through edges 1 to 4
    repeat (4) begin
      @(posedge hclk);
      if (hreadyout) begin
        fail($sformatf("write B not in wait states at edge %0.0f", ($realtime - edge0) / 20.0));
      end
    end
    #(20.0 - SKEW);
    if (dut.u_ahb.qcmd_stage !== 3'd5) begin
      fail($sformatf("A at stage %0d just before edge 5, expected 5", dut.u_ahb.qcmd_stage));
    end

    // The branch of the hresetn tree at hreadyout falls before edge 5 and the rest after it.
    force dut.u_ahb.hreadyout = 1'b1;
    #(2.0 * SKEW);
    hresetn = 1'b0;
    release dut.u_ahb.hreadyout;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;

    // A taken, B dropped
    #3000.0;
    watching = 1'b0;
    if (commands != 1) begin
      fail($sformatf("clk_core side took %0d commands, expected 1", commands));
    end
    wait_states(16'h0010, "after the cut");
    if (errors == 0) begin
      $display("SKEW PASS");
    end else begin
      $error("skew case failed");
    end
    $finish;
  end

  initial begin
    #30000.0;
    fail("watchdog");
    $error("skew case failed");
    $finish;
  end

endmodule
