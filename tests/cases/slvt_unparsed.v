module vxu_lane (clk, a, y);
  input clk;
  input a;
  output reg y;
  INVx2_ASAP7_75t_L in_inv (.A(a), .Y(n1));
  always @(posedge clk) y <= n1;
endmodule
