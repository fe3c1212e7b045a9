// Four-entry queue that issues one histogram update of a zone a cycle.
module ccr_upd_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  accept,
  input  logic [71:0] accept_bin,       // SPAD s at [9s+8:9s]
  output logic        upd_valid,
  output logic [8:0]  upd_bin,
  output logic [2:0]  drops             // accepted events of this cycle that found no room
);

  logic [3:0]      entry_valid;         // filled from entry 0 up
  logic [3:0][8:0] entry_bin;

  assign upd_valid = entry_valid[0];
  assign upd_bin   = entry_bin[0];

  // POP
  // The head leaves every cycle, so the rest moves down one entry.
  logic [3:0]      kept_valid;
  logic [3:0][8:0] kept_bin;
  logic [2:0]      kept;

  assign kept_valid = {1'b0, entry_valid[3:1]};
  assign kept_bin   = {9'd0, entry_bin[3:1]};
  assign kept       = 3'(entry_valid[1]) + 3'(entry_valid[2]) + 3'(entry_valid[3]);

  // SLOT OF EACH ACCEPTED EVENT
  // Accepted events take the free entries in SPAD order.
  logic [7:0][3:0] slot;
  logic [3:0]      total;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot[s] = 4'(kept);
      for (int r = 0; r < s; r++) begin
        slot[s] = slot[s] + 4'(accept[r]);
      end
    end
  end

  always_comb begin
    total = '0;
    for (int s = 0; s < 8; s++) begin
      total = total + 4'(accept[s]);
    end
  end

  // PUSH
  logic [3:0]      next_valid;
  logic [3:0][8:0] next_bin;

  always_comb begin
    next_valid = kept_valid;
    next_bin   = kept_bin;
    for (int s = 0; s < 8; s++) begin
      for (int e = 0; e < 4; e++) begin
        if (accept[s] && slot[s] == 4'(e)) begin
          next_valid[e] = 1'b1;
          next_bin[e]   = accept_bin[9*s +: 9];
        end
      end
    end
  end

  // DROPS
  logic [3:0] room;

  assign room  = 4'd4 - 4'(kept);
  assign drops = (total > room) ? 3'(total - room) : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_bin   <= '0;
    end else begin
      entry_valid <= next_valid;
      entry_bin   <= next_bin;
    end
  end

  // CHECKS
  entries_packed: assert property (@(posedge clk) disable iff (!rst_n)
    entry_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111});

endmodule
