module eco_case (clk, rst_n, a, b, c, d, e, f, g, scan_en, test_mode, y);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  input d;
  input e;
  input f;
  input g;
  input scan_en;
  input test_mode;
  output y;
  wire d0;
  wire q0;

  sg13g2_xor2_1 _1_ (.A(a), .B(b), .X(d0));
  sg13g2_sdfrbpq_1 \r0$_DFF_PN0_ (.CLK(clk), .RESET_B(rst_n), .D(d0), .SCD(a), .SCE(scan_en), .Q(q0));
  sg13g2_buf_2 _2_ (.A(q0), .X(y));
endmodule
