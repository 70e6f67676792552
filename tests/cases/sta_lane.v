module vxu_lane (clk, scan_en, core_rst_n, lane_en, op_alu_valid, mask_alu, ldw_valid, scat_valid, ld_data,
    cmp_bits, fault_bits, gather_data, st_data);
  input clk;
  input scan_en;
  input core_rst_n;
  input lane_en;
  input op_alu_valid;
  input [0:0] mask_alu;
  input ldw_valid;
  input scat_valid;
  input [0:0] ld_data;
  output [0:0] cmp_bits;
  output [0:0] fault_bits;
  output [0:0] gather_data;
  output [0:0] st_data;
  wire reset_n;
  wire lane_on;
  wire alu_valid;
  wire mask;
  wire load_valid;
  wire scatter_valid;
  wire load_l0;
  wire load_l3;
  wire load_we;
  wire alu_result;
  wire alu_wen;
  wire mac_result;
  wire mac_we;
  wire write_enable;
  wire write_data;
  wire slice_clk;
  wire stored;
  wire operand0;
  wire operand1;
  wire operand2;
  wire operand3;
  wire operand4;

  // north and south port registers
  SDFHx1_ASAP7_75t_L \reset_n$_DFF_P_  (.CLK(clk), .D(core_rst_n), .SE(1'b0), .SI(1'b0), .QN(reset_n));
  SDFHx1_ASAP7_75t_L \u_enable_north.lane_on$_DFF_P_  (.CLK(clk), .D(lane_en), .SE(1'b0), .SI(1'b0), .QN(lane_on));
  SDFHx1_ASAP7_75t_L \alu_valid_r$_SDFF_PN0_  (.CLK(clk), .D(op_alu_valid), .SE(1'b0), .SI(1'b0), .QN(alu_valid));
  SDFHx1_ASAP7_75t_L \mask_alu_w[0]$_DFF_P_  (.CLK(clk), .D(mask_alu[0]), .SE(1'b0), .SI(1'b0), .QN(mask));
  SDFHx1_ASAP7_75t_L \load_valid$_SDFF_PN0_  (.CLK(clk), .D(ldw_valid), .SE(1'b0), .SI(1'b0), .QN(load_valid));
  SDFHx1_ASAP7_75t_L \scatter_valid$_SDFF_PN0_  (.CLK(clk), .D(scat_valid), .SE(1'b0), .SI(1'b0), .QN(scatter_valid));
  SDFHx1_ASAP7_75t_L \compare_w[0]$_SDFF_PN0_  (.CLK(clk), .D(alu_valid), .SE(1'b0), .SI(1'b0), .QN(cmp_bits[0]));
  SDFHx1_ASAP7_75t_L \fault_l0[0]$_DFF_P_  (.CLK(clk), .D(ld_data[0]), .SE(1'b0), .SI(1'b0), .QN(fault_bits[0]));
  SDFHx1_ASAP7_75t_L \gather_reg[0]$_DFFE_PP_  (.CLK(clk), .D(operand1), .SE(1'b0), .SI(1'b0), .QN(gather_data[0]));

  // write-port sources
  SDFHx1_ASAP7_75t_L \load_l0[0]$_DFF_P_  (.CLK(clk), .D(ld_data[0]), .SE(1'b0), .SI(1'b0), .QN(load_l0));
  SDFHx1_ASAP7_75t_L \load_l3[0]$_DFF_P_  (.CLK(clk), .D(load_l0), .SE(1'b0), .SI(1'b0), .QN(load_l3));
  SDFHx1_ASAP7_75t_L \load_we[0]$_DFF_P_  (.CLK(clk), .D(load_l0), .SE(1'b0), .SI(1'b0), .QN(load_we));
  SDFHx1_ASAP7_75t_L \alu_result_w[0]$_SDFF_PN0_  (.CLK(clk), .D(load_l0), .SE(1'b0), .SI(1'b0), .QN(alu_result));
  SDFHx1_ASAP7_75t_L \alu_wen_w$_SDFF_PN0_  (.CLK(clk), .D(load_l0), .SE(1'b0), .SI(1'b0), .QN(alu_wen));
  SDFHx1_ASAP7_75t_L \mac_result_m[0]$_SDFF_PN0_  (.CLK(clk), .D(load_l0), .SE(1'b0), .SI(1'b0), .QN(mac_result));
  SDFHx1_ASAP7_75t_L \mac_we_m[0]$_SDFF_PN0_  (.CLK(clk), .D(load_l0), .SE(1'b0), .SI(1'b0), .QN(mac_we));

  // one register byte of the slice, one bit wide
  OR3x1_ASAP7_75t_L \u_regfile/_1_  (.A(alu_wen), .B(mac_we), .C(load_we), .Y(write_enable));
  ICGx2_ASAP7_75t_L \u_regfile/g_register[0].g_byte[0].u_gate.u_cell  (.CLK(clk), .ENA(write_enable), .SE(scan_en), .GCLK(slice_clk));
  AO222x2_ASAP7_75t_L \u_regfile/_2_  (.A1(alu_wen), .A2(alu_result), .B1(mac_we), .B2(mac_result), .C1(load_we), .C2(load_l3), .Y(write_data));
  SDFHx1_ASAP7_75t_L \u_regfile/g_register[0].g_byte[0].value[0]$_DFF_P_  (.CLK(slice_clk), .D(write_data), .SE(1'b0), .SI(1'b0), .QN(stored));

  // operand registers, one bit of each read port
  SDFHx1_ASAP7_75t_L \operand_e[0]$_DFF_P_  (.CLK(clk), .D(stored), .SE(1'b0), .SI(1'b0), .QN(operand0));
  SDFHx1_ASAP7_75t_L \operand_e[1]$_DFF_P_  (.CLK(clk), .D(stored), .SE(1'b0), .SI(1'b0), .QN(operand1));
  SDFHx1_ASAP7_75t_L \operand_e[2]$_DFF_P_  (.CLK(clk), .D(stored), .SE(1'b0), .SI(1'b0), .QN(operand2));
  SDFHx1_ASAP7_75t_L \operand_e[3]$_DFF_P_  (.CLK(clk), .D(stored), .SE(1'b0), .SI(1'b0), .QN(operand3));
  SDFHx1_ASAP7_75t_L \operand_e[4]$_DFF_P_  (.CLK(clk), .D(stored), .SE(1'b0), .SI(1'b0), .QN(operand4));

  // store port register
  SDFHx1_ASAP7_75t_L \st_data_reg[0]$_DFFE_PP_  (.CLK(clk), .D(operand0), .SE(1'b0), .SI(1'b0), .QN(st_data[0]));
endmodule
