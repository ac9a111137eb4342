// ATPG case: the good case with a cell that no Liberty file defines.
module atpg_bad_unknown (clk, scan_en, scan_in, scan_out, a, b, y);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input a;
  input b;
  output y;
  wire q0, q1, d0, d1, high;
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_nand9_1 g0 (.A(a), .B(q1), .Y(d0));
  sg13g2_xor2_1 g1 (.A(q0), .B(q1), .X(d1));
  sg13g2_and2_1 g2 (.A(q0), .B(b), .X(y));
  sg13g2_sdfrbpq_1 f0 (.CLK(clk), .RESET_B(high), .D(d0), .SCD(scan_in), .SCE(scan_en), .Q(q0));
  sg13g2_sdfrbpq_1 f1 (.CLK(clk), .RESET_B(high), .D(d1), .SCD(q0), .SCE(scan_en), .Q(q1));
  sg13g2_buf_1 so (.A(q1), .X(scan_out));
endmodule
