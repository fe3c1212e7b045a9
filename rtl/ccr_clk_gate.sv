// Clock gate with test enable, on the kit's latch-based gating cell.
module ccr_clk_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,      // scan_mode at root gates, scan_en at local gates
  output logic gclk
);

  sg13g2_slgcp_1 u_cg (
    .CLK  (clk),
    .GATE (en),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule
