module spare_scan_quad (clk, rst_n, scan_en, scan_in, scan_out, d, q);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 output scan_out;
 input d;
 output q;

 wire r0_q;
 wire spare_c00_tie0_lo;
 wire spare_c00_tie1_lo;

 sg13g2_sdfrbpq_1 r0 (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(r0_q));
 sg13g2_sdfrbpq_1 r1 (.CLK(clk), .D(r0_q), .RESET_B(rst_n), .SCD(r0_q), .SCE(scan_en), .Q(q));
 sg13g2_buf_1 scan_out_buffer0 (.A(q), .X(scan_out));
 sg13g2_tielo spare_c00_tie0 (.L_LO(spare_c00_tie0_lo));
 sg13g2_tielo spare_c00_tie1 (.L_LO(spare_c00_tie1_lo));
 sg13g2_sdfrbpq_1 spare_c00_flop0 (.CLK(spare_c00_tie0_lo), .D(spare_c00_tie0_lo), .RESET_B(spare_c00_tie0_lo),
    .SCD(spare_c00_tie0_lo), .SCE(spare_c00_tie0_lo), .Q());
 sg13g2_sdfrbpq_1 spare_c00_flop1 (.CLK(spare_c00_tie1_lo), .D(spare_c00_tie1_lo), .RESET_B(spare_c00_tie1_lo),
    .SCD(spare_c00_tie1_lo), .SCE(spare_c00_tie1_lo), .Q());
endmodule

module spare_scan (clk, rst_n, scan_en, scan_in, scan_out, d, q);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [1:0] d;
 output [1:0] q;

 wire spare_c00_tie0_lo;

 spare_scan_quad u_quad0 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in[0]), .scan_out(scan_out[0]),
    .d(d[0]), .q(q[0]));
 spare_scan_quad u_quad1 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in[1]), .scan_out(scan_out[1]),
    .d(d[1]), .q(q[1]));
 sg13g2_tielo spare_c00_tie0 (.L_LO(spare_c00_tie0_lo));
 sg13g2_sdfrbpq_1 spare_c00_flop0 (.CLK(clk), .D(spare_c00_tie0_lo), .RESET_B(spare_c00_tie0_lo),
    .SCD(spare_c00_tie0_lo), .SCE(spare_c00_tie0_lo), .Q());
endmodule
