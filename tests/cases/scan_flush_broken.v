module scan_case (clk,
    d,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input d;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire scan_in_buffered_0;
 wire scan_in_buffered_1;
 wire f0_QN;
 wire f1_QN;
 wire f2_QN;
 wire g0_QN;
 wire g1_QN;
 wire g2_QN;

 ICGx2_ASAP7_75t_L gate (.CLK(clk),
    .ENA(d),
    .SE(scan_en),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_L scan_in_buffer_0 (.A(scan_in[0]),
    .Y(scan_in_buffered_0));
 BUFx2_ASAP7_75t_L scan_in_buffer_1 (.A(scan_in[1]),
    .Y(scan_in_buffered_1));
 SDFHx1_ASAP7_75t_L f0 (.CLK(gated_clk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in_buffered_0),
    .QN(f0_QN));
 SDFHx1_ASAP7_75t_L f1 (.CLK(gated_clk),
    .D(f0_QN),
    .SE(scan_en),
    .SI(f0_QN),
    .QN(f1_QN));
 SDFHx1_ASAP7_75t_L f2 (.CLK(clk),
    .D(f1_QN),
    .SE(scan_en),
    .SI(f1_QN),
    .QN(f2_QN));
 SDFHx1_ASAP7_75t_L g0 (.CLK(clk),
    .D(f2_QN),
    .SE(scan_en),
    .SI(scan_in_buffered_1),
    .QN(g0_QN));
 SDFHx1_ASAP7_75t_L g1 (.CLK(gated_clk),
    .D(g0_QN),
    .SE(scan_en),
    .SI(g0_QN),
    .QN(g1_QN));
 SDFHx1_ASAP7_75t_L g2 (.CLK(clk),
    .D(g1_QN),
    .SE(scan_en),
    .SI(g0_QN),
    .QN(g2_QN));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(f2_QN),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(g2_QN),
    .Y(scan_out[1]));
endmodule
