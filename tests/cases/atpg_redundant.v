// ATPG case: y = a.b + !a.c + b.c, whose consensus term b.c is redundant.
// Stuck-at 0 on t3's output (and on its inputs) has a path to the flip-flop
// but no test: the SAT step must prove it untestable (class UT), not give up.
module atpg_redundant (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  wire a, b, c, an, ab, anc, bc, y, high;
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_inv_1 ia (.A(a), .Y(an));
  sg13g2_and2_1 t1 (.A(a), .B(b), .X(ab));
  sg13g2_and2_1 t2 (.A(an), .B(c), .X(anc));
  sg13g2_and2_1 t3 (.A(b), .B(c), .X(bc));
  sg13g2_or3_1 o (.A(ab), .B(anc), .C(bc), .X(y));
  sg13g2_sdfrbpq_1 fa (.CLK(clk), .RESET_B(high), .D(y), .SCD(scan_in), .SCE(scan_en), .Q(a));
  sg13g2_sdfrbpq_1 fb (.CLK(clk), .RESET_B(high), .D(a), .SCD(a), .SCE(scan_en), .Q(b));
  sg13g2_sdfrbpq_1 fc (.CLK(clk), .RESET_B(high), .D(b), .SCD(b), .SCE(scan_en), .Q(c));
  sg13g2_buf_1 so (.A(c), .X(scan_out));
endmodule
