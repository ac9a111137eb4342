// ATPG case: the good case plus a NOR gate whose output is seen only through
// an AND with test_mode inverted. test_mode is held at 1 in capture, so the
// NOR is unobservable and the test coverage falls below 100%.
module atpg_bad_unobservable (clk, test_mode, scan_en, scan_in, scan_out, a, b, y, z);
  input clk;
  input test_mode;
  input scan_en;
  input scan_in;
  output scan_out;
  input a;
  input b;
  output y;
  output z;
  wire q0, q1, d0, d1, high, x, test_mode_n;
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_nand2_1 g0 (.A(a), .B(q1), .Y(d0));
  sg13g2_xor2_1 g1 (.A(q0), .B(b), .X(d1));
  sg13g2_and2_1 g2 (.A(q0), .B(q1), .X(y));
  sg13g2_nor2_1 g3 (.A(q0), .B(b), .Y(x));
  sg13g2_inv_1 g4 (.A(test_mode), .Y(test_mode_n));
  sg13g2_and2_1 g5 (.A(x), .B(test_mode_n), .X(z));
  sg13g2_sdfrbpq_1 f0 (.CLK(clk), .RESET_B(high), .D(d0), .SCD(scan_in), .SCE(scan_en), .Q(q0));
  sg13g2_sdfrbpq_1 f1 (.CLK(clk), .RESET_B(high), .D(d1), .SCD(q0), .SCE(scan_en), .Q(q1));
  sg13g2_buf_1 so (.A(q1), .X(scan_out));
endmodule
