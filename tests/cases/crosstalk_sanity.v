// Two paths behind a coupled pair of wires and one behind no wire, for the crosstalk sanity session.
module crosstalk_sanity (clk, d_victim, d_aggressor, d_quiet, q_victim, q_aggressor, q_quiet);
  input clk, d_victim, d_aggressor, d_quiet;
  output q_victim, q_aggressor, q_quiet;
  wire one, victim_a, victim_b, aggressor_a, aggressor_b, quiet_a, quiet_b;
  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbpq_1 victim_launch (.D(d_victim), .CLK(clk), .RESET_B(one), .Q(victim_a));
  sg13g2_buf_1 victim_buffer (.A(victim_a), .X(victim_b));
  sg13g2_dfrbpq_1 victim_capture (.D(victim_b), .CLK(clk), .RESET_B(one), .Q(q_victim));
  sg13g2_dfrbpq_1 aggressor_launch (.D(d_aggressor), .CLK(clk), .RESET_B(one), .Q(aggressor_a));
  sg13g2_buf_1 aggressor_buffer (.A(aggressor_a), .X(aggressor_b));
  sg13g2_dfrbpq_1 aggressor_capture (.D(aggressor_b), .CLK(clk), .RESET_B(one), .Q(q_aggressor));
  sg13g2_dfrbpq_1 quiet_launch (.D(d_quiet), .CLK(clk), .RESET_B(one), .Q(quiet_a));
  sg13g2_buf_1 quiet_buffer (.A(quiet_a), .X(quiet_b));
  sg13g2_dfrbpq_1 quiet_capture (.D(quiet_b), .CLK(clk), .RESET_B(one), .Q(q_quiet));
endmodule
