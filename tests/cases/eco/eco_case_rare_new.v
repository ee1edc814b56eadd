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
  wire low;
  wire high;
  wire all;
  wire parity;
  wire d0;
  wire q0;

  sg13g2_and4_1 _1_ (.A(a), .B(b), .C(c), .D(d), .X(low));
  sg13g2_and3_1 _2_ (.A(e), .B(f), .C(g), .X(high));
  sg13g2_and2_1 _3_ (.A(low), .B(high), .X(all));
  sg13g2_xor2_1 _4_ (.A(a), .B(b), .X(parity));
  sg13g2_xor2_1 _5_ (.A(parity), .B(all), .X(d0));
  sg13g2_dfrbpq_1 \r0$_DFF_PN0_ (.CLK(clk), .RESET_B(rst_n), .D(d0), .Q(q0));
  sg13g2_buf_2 _6_ (.A(q0), .X(y));
endmodule
