// Clear sequencer that zeroes the quadrant's four SRAMs in CLEAR.
module ccr_quad_clear (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ctl_clear,          // quadrant pin
  output logic       ctl_clear_done,
  output logic       clear_active,
  output logic [6:0] clear_index         // word pair, even word on port A and odd on port B
);

  logic ctl_clear_q;
  logic last;

  assign clear_active = ctl_clear_q & ~ctl_clear_done;
  assign last         = clear_active & (clear_index == 7'd127);

  // The done flag takes the pin itself, so that it falls in the cycle after ctl_clear drops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_clear_q    <= 1'b0;
      clear_index    <= '0;
      ctl_clear_done <= 1'b0;
    end else begin
      ctl_clear_q    <= ctl_clear;
      clear_index    <= clear_active ? clear_index + 7'd1 : 7'd0;
      ctl_clear_done <= ctl_clear & (ctl_clear_done | last);
    end
  end

endmodule
