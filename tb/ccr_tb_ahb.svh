// AHB-LITE MASTER
// Inputs change on the falling edge of hclk and outputs are read at the rising edge, so a
// zero-delay netlist sees settled values at its clock.

logic [31:0] ahb_rdata;
logic        ahb_error;
logic        ahb_aborted;
logic        ahb_error_first;   // the cycle before an ERROR completion also had hresp
int          ahb_waits;
longint      ahb_done_edge;     // clk_core edge count when the last transfer ended
int          ahb_done_step;     // and the step on the event pins then

// One transfer. With now set the address phase is presented at once instead of at the next
// falling edge, which puts it into the first hclk cycle after a reset release.
task automatic ahb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, input logic now);
  ahb_error = 1'b0;
  ahb_aborted = 1'b0;
  ahb_error_first = 1'b0;
  ahb_waits = 0;
  ahb_rdata = 32'd0;

  if (!now) begin
    @(negedge hclk);
  end
  hsel   = 1'b1;
  haddr  = addr;
  htrans = 2'b10;
  hwrite = write;
  hsize  = size;

  // address phase
  forever begin
    @(posedge hclk);
    if (!hresetn) begin
      ahb_aborted = 1'b1;
      break;
    end
    if (hreadyout) begin
      break;
    end
    ahb_waits++;
    if (ahb_waits > 200) begin
      fail($sformatf("AHB address phase at 0x%03h held by hreadyout low for 200 cycles", addr));
      break;
    end
  end
  @(negedge hclk);
  hsel   = 1'b0;
  htrans = 2'b00;
  hwrite = 1'b0;
  hwdata = write ? wdata : 32'd0;
  if (ahb_aborted) begin
    return;
  end

  // data phase
  forever begin
    @(posedge hclk);
    if (!hresetn) begin
      ahb_aborted = 1'b1;
      break;
    end
    if (hreadyout) begin
      ahb_error = hresp;
      ahb_rdata = hrdata;
      break;
    end
    ahb_waits++;
    ahb_error_first = hresp;
    if (ahb_waits > 200) begin
      fail($sformatf("AHB data phase at 0x%03h held by hreadyout low for 200 cycles", addr));
      break;
    end
  end
  ahb_done_edge = core_edges;
  ahb_done_step = step;
endtask

task automatic ahb_write(input logic [11:0] addr, input logic [31:0] value);
  ahb_transfer(1'b1, addr, value, 3'd2, 1'b0);
  if (ahb_aborted || ahb_error) begin
    fail($sformatf("write of 0x%08h to 0x%03h ended with %s", value, addr,
                   ahb_aborted ? "a bus reset" : "ERROR"));
  end
endtask

task automatic ahb_read(input logic [11:0] addr, output logic [31:0] value);
  ahb_transfer(1'b0, addr, 32'd0, 3'd2, 1'b0);
  if (ahb_aborted || ahb_error) begin
    fail($sformatf("read of 0x%03h ended with %s", addr, ahb_aborted ? "a bus reset" : "ERROR"));
  end
  value = ahb_rdata;
endtask

task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expect_value,
                          input logic [31:0] mask, input string what);
  logic [31:0] value;
  ahb_read(addr, value);
  if ((value & mask) !== (expect_value & mask)) begin
    fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                   what, addr, value, expect_value, mask));
  end
endtask

// A transfer that must end with the two-cycle ERROR response.
task automatic ahb_expect_error(input logic write, input logic [11:0] addr,
                                input logic [31:0] value, input logic [2:0] size,
                                input logic now, input string what);
  ahb_transfer(write, addr, value, size, now);
  if (ahb_aborted) begin
    fail($sformatf("%s: transfer at 0x%03h cut by a bus reset", what, addr));
  end else if (!ahb_error) begin
    fail($sformatf("%s: %s at 0x%03h ended OKAY, expected ERROR", what,
                   write ? "write" : "read", addr));
  end else if (ahb_waits < 1 || !ahb_error_first) begin
    fail($sformatf("%s: ERROR at 0x%03h without its first cycle (hresp high, hreadyout low)",
                   what, addr));
  end
endtask

// Two writes back to back, the second in the data phase of the first. Returns the wait
// states of the second.
task automatic ahb_write_pair(input logic [11:0] addr, input logic [31:0] first,
                              input logic [31:0] second, output int second_waits);
  int waits;
  second_waits = 0;
  @(negedge hclk);
  hsel   = 1'b1;
  haddr  = addr;
  htrans = 2'b10;
  hwrite = 1'b1;
  hsize  = 3'd2;
  waits = 0;
  do begin
    @(posedge hclk);
    waits++;
  end while (!hreadyout && waits < 200);

  // the address phase of the second write stays on the bus
  @(negedge hclk);
  hwdata = first;
  waits = 0;
  forever begin
    @(posedge hclk);
    if (hreadyout) begin
      if (hresp) begin
        fail($sformatf("first of two writes to 0x%03h ended with ERROR", addr));
      end
      break;
    end
    waits++;
    if (waits > 200) begin
      fail("first of two writes held for 200 cycles");
      break;
    end
  end

  @(negedge hclk);
  hsel   = 1'b0;
  htrans = 2'b00;
  hwrite = 1'b0;
  hwdata = second;
  forever begin
    @(posedge hclk);
    if (hreadyout) begin
      if (hresp) begin
        fail($sformatf("second of two writes to 0x%03h ended with ERROR", addr));
      end
      break;
    end
    second_waits++;
    if (second_waits > 200) begin
      fail("second of two writes held for 200 cycles");
      break;
    end
  end
  ahb_done_edge = core_edges;
  ahb_done_step = step;
endtask
