// Singles and drop counters of a zone over the accumulating cycles of a frame.
module ccr_zone_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_acc,          // port register, event of cycle t in t+3
  input  logic [3:0]  singles,          // event of cycle t in t+4
  input  logic [2:0]  drops,            // event of cycle t in t+5
  output logic [31:0] singles_count,
  output logic [31:0] drops_count
);

  // ACCUMULATE ALIGNMENT
  logic acc_4;
  logic acc_5;
  logic acc_6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_4 <= 1'b0;
      acc_5 <= 1'b0;
      acc_6 <= 1'b0;
    end else begin
      acc_4 <= cfg_acc;
      acc_5 <= acc_4;
      acc_6 <= acc_5;
    end
  end

  // COUNTERS
  // Each counter restarts from the first accumulating cycle after a gap, so a frame
  // start clears it. Both inputs are zero outside accumulating cycles.
  logic singles_start;
  logic drops_start;

  assign singles_start = acc_4 & ~acc_5;
  assign drops_start   = acc_5 & ~acc_6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      singles_count <= '0;
      drops_count   <= '0;
    end else begin
      singles_count <= (singles_start ? 32'd0 : singles_count) + 32'(singles);
      drops_count   <= (drops_start ? 32'd0 : drops_count) + 32'(drops);
    end
  end

endmodule
