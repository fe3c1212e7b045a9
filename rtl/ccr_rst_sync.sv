// Reset synchronizer: asynchronous assert, release after two clock edges.
module ccr_rst_sync (
  input  logic clk,
  input  logic rst_in_n,     // raw reset, asynchronous
  input  logic scan_mode,    // holds the output released in test
  output logic rst_out_n
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  assign rst_out_n = sync | scan_mode;

endmodule
