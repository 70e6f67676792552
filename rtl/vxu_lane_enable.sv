module vxu_lane_enable (
  input  logic clk,
  input  logic lane_en,
  output logic lane_on
);

  always_ff @(posedge clk) begin
    lane_on <= lane_en;
  end

endmodule
