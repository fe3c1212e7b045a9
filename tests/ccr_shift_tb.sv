`timescale 1ns / 1ps

module ccr_shift_tb;

  localparam int  CHAINS     = 20;
  localparam int  MAX_CYCLES = 8192;
  localparam int  CHECKED    = 64;     // bits compared at each scan_out after its chain is full
  localparam real PERIOD     = 40.0;   // clk_core in shift mode

  // PORTS
  logic        clk_core = 1'b0;
  logic [19:0] scan_in  = '0;
  logic [19:0] scan_out;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;
  logic [63:0] rdo_data;
  logic        rdo_valid;
  logic        rdo_last;

  ccr_top dut (
    .clk_core      (clk_core),
    .hclk          (1'b0),
    .clk_rd        (1'b0),
    .por_n         (1'b1),
    .hresetn       (1'b1),
    .ev_valid      (128'd0),
    .ev_time       (1536'd0),
    .ev_code_start (1'b0),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'b00),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .irq           (irq),
    .rdo_data      (rdo_data),
    .rdo_valid     (rdo_valid),
    .rdo_last      (rdo_last),
    .rdo_ready     (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2.0) clk_core = ~clk_core;

  // CHAIN TABLE
  // One word a chain from the chain trace: length in bits 15:0, inversion in bit 16.
  logic [16:0] chain_table [CHAINS];
  int          length [CHAINS];
  logic        inverted [CHAINS];
  logic        sent [CHAINS][MAX_CYCLES];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          cycles;
  int          errors;
  string       table_file;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $error("no chain table given (+chains=FILE)");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      chain_table[chain] = 'x;
    $readmemh(table_file, chain_table);

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain][15:0] == 0) begin
        $error("chain %0d has no length in %s", chain, table_file);
        $finish;
      end
      length[chain]   = chain_table[chain][15:0];
      inverted[chain] = chain_table[chain][16];
      compared[chain]   = 0;
      mismatches[chain] = 0;
      if (length[chain] + CHECKED > cycles)
        cycles = length[chain] + CHECKED;
    end
    if (cycles > MAX_CYCLES) begin
      $error("a chain of %0d flops is longer than this bench can shift", cycles - CHECKED);
      $finish;
    end

    // SHIFT
    // The pattern goes in at the falling edge and is shifted on the rising one. After rising
    // edge c the last flop of a chain of n holds the bit sent in cycle c - n + 1, which is
    // read back at the next falling edge.
    @(negedge clk_core);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $urandom_range(1);
        scan_in[chain]     = sent[chain][cycle];
      end
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1 && compared[chain] < CHECKED) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain] + 1] ^ inverted[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       sent[chain][cycle - length[chain] + 1] ^ inverted[chain]);
          end
        end
      end
    end

    // VERDICT
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != CHECKED)
        errors++;
    end
    if (errors != 0) begin
      $display("SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SHIFT PASS");
    end
    $finish;
  end

endmodule
