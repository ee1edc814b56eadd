module eco_case (clk, rst_n, a, b, scan_en, test_mode, scan_in, y);
  input clk;
  input rst_n;
  input a;
  input b;
  input scan_en;
  input test_mode;
  input scan_in;
  output y;
  wire d0;
  wire q0;
  wire d1;
  wire q1;

  sg13g2_or2_1 _4_ (.A(a), .B(b), .X(d0));
  sg13g2_dfrbpq_1 \r0$_DFF_PN0_ (.CLK(clk), .RESET_B(rst_n), .D(d0), .Q(q0));
  sg13g2_xor2_1 _5_ (.A(q0), .B(a), .X(d1));
  sg13g2_dfrbpq_1 \r1_q$_DFF_PN0_ (.CLK(clk), .RESET_B(rst_n), .D(d1), .Q(q1));
  sg13g2_buf_2 _6_ (.A(q1), .X(y));
endmodule
