module vxu_lane (clk, ld_data, st_data);
  input clk;
  input ld_data;
  output st_data;
  wire held;
  DFFHQNx1_ASAP7_75t_L load_reg (.CLK(clk), .D(ld_data), .QN(held));
  INVx2_ASAP7_75t_L store_inv (.A(held), .Y(st_data));
endmodule
