module vxu (clk, scan_en, iss_valid, ld_data, st_data, sts_valid, sts_data);
  input clk;
  input scan_en;
  input iss_valid;
  input [1:0] ld_data;
  output [1:0] st_data;
  output sts_valid;
  output [2:0] sts_data;
  wire broadcast;
  wire [1:0] cmp_bits;
  wire [1:0] fault_bits;
  wire [1:0] gather_data;
  wire cmp_any;
  wire fault_any;
  wire gather_any;
  wire clk_stage0;
  wire clk_stage1;
  wire clk_stage2;
  wire clk_stage3;
  wire clk_stage4;
  wire clk_stage5;
  wire clk_stage6;
  wire clk_stage7;
  wire clk_stage8;
  wire clk_stage9;
  wire clk_stage10;
  wire clk_stage11;

  // the second tile's clock runs through twelve buffers, far beyond the skew target
  BUFx2_ASAP7_75t_L \clk_delay[0]  (.A(clk), .Y(clk_stage0));
  BUFx2_ASAP7_75t_L \clk_delay[1]  (.A(clk_stage0), .Y(clk_stage1));
  BUFx2_ASAP7_75t_L \clk_delay[2]  (.A(clk_stage1), .Y(clk_stage2));
  BUFx2_ASAP7_75t_L \clk_delay[3]  (.A(clk_stage2), .Y(clk_stage3));
  BUFx2_ASAP7_75t_L \clk_delay[4]  (.A(clk_stage3), .Y(clk_stage4));
  BUFx2_ASAP7_75t_L \clk_delay[5]  (.A(clk_stage4), .Y(clk_stage5));
  BUFx2_ASAP7_75t_L \clk_delay[6]  (.A(clk_stage5), .Y(clk_stage6));
  BUFx2_ASAP7_75t_L \clk_delay[7]  (.A(clk_stage6), .Y(clk_stage7));
  BUFx2_ASAP7_75t_L \clk_delay[8]  (.A(clk_stage7), .Y(clk_stage8));
  BUFx2_ASAP7_75t_L \clk_delay[9]  (.A(clk_stage8), .Y(clk_stage9));
  BUFx2_ASAP7_75t_L \clk_delay[10]  (.A(clk_stage9), .Y(clk_stage10));
  BUFx2_ASAP7_75t_L \clk_delay[11]  (.A(clk_stage10), .Y(clk_stage11));

  // one register drives every north input of both tiles
  SDFHx1_ASAP7_75t_L \u_issue.broadcast$_DFF_P_  (.CLK(clk), .D(iss_valid), .SE(1'b0), .SI(1'b0), .QN(broadcast));

  vxu_lane \gen_lane[0].u_lane  (.clk(clk), .scan_en(scan_en), .core_rst_n(broadcast), .lane_en(broadcast),
    .op_alu_valid(broadcast), .mask_alu(broadcast), .ldw_valid(broadcast), .scat_valid(broadcast), .ld_data(ld_data[0]),
    .cmp_bits(cmp_bits[0]), .fault_bits(fault_bits[0]), .gather_data(gather_data[0]), .st_data(st_data[0]));
  vxu_lane \gen_lane[1].u_lane  (.clk(clk_stage11), .scan_en(scan_en), .core_rst_n(broadcast), .lane_en(broadcast),
    .op_alu_valid(broadcast), .mask_alu(broadcast), .ldw_valid(broadcast), .scat_valid(broadcast), .ld_data(ld_data[1]),
    .cmp_bits(cmp_bits[1]), .fault_bits(fault_bits[1]), .gather_data(gather_data[1]), .st_data(st_data[1]));

  // capture of the tile outputs, and status
  AND2x2_ASAP7_75t_L \u_pred._1_  (.A(cmp_bits[0]), .B(cmp_bits[1]), .Y(cmp_any));
  AND2x2_ASAP7_75t_L \u_load_ctrl._1_  (.A(fault_bits[0]), .B(fault_bits[1]), .Y(fault_any));
  AND2x2_ASAP7_75t_L \u_network._1_  (.A(gather_data[0]), .B(gather_data[1]), .Y(gather_any));
  SDFHx1_ASAP7_75t_L \u_pred.compare$_DFF_P_  (.CLK(clk), .D(cmp_any), .SE(1'b0), .SI(1'b0), .QN(sts_data[0]));
  SDFHx1_ASAP7_75t_L \u_load_ctrl.fault$_DFF_P_  (.CLK(clk), .D(fault_any), .SE(1'b0), .SI(1'b0), .QN(sts_data[1]));
  SDFHx1_ASAP7_75t_L \u_network.in_data$_DFF_P_  (.CLK(clk), .D(gather_any), .SE(1'b0), .SI(1'b0), .QN(sts_data[2]));
  SDFHx1_ASAP7_75t_L \u_status.valid$_DFF_P_  (.CLK(clk), .D(iss_valid), .SE(1'b0), .SI(1'b0), .QN(sts_valid));
endmodule
