module vxu_lane (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  NAND2xp5_ASAP7_75t_SL fast_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL fast_inv (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_L slow_inv (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L out_reg (.CLK(clk), .D(n3), .QN(y));
endmodule
