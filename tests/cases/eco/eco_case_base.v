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

  sg13g2_and2_1 _1_ (.A(a), .B(b), .X(d0));
  sg13g2_sdfrbpq_1 \r0$_DFF_PN0_ (.CLK(clk), .RESET_B(rst_n), .D(d0), .SCD(scan_in), .SCE(scan_en), .Q(q0));
  sg13g2_xor2_1 _2_ (.A(q0), .B(a), .X(d1));
  sg13g2_sdfrbpq_1 \r1$_DFF_PN0_ (.CLK(clk), .RESET_B(rst_n), .D(d1), .SCD(q0), .SCE(scan_en), .Q(q1));
  sg13g2_buf_2 _3_ (.A(q1), .X(y));
endmodule
