module vxu_lane_bypass (
  input  logic [31:0] operand,
  input  logic        alu_hit,
  input  logic [3:0]  alu_we,
  input  logic [31:0] alu_data,
  input  logic        mac_hit,
  input  logic [3:0]  mac_we,
  input  logic [31:0] mac_data,
  output logic [31:0] selected
);

  // youngest writer of each byte first
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (alu_hit && alu_we[k]) begin
        selected[8*k +: 8] = alu_data[8*k +: 8];
      end else if (mac_hit && mac_we[k]) begin
        selected[8*k +: 8] = mac_data[8*k +: 8];
      end else begin
        selected[8*k +: 8] = operand[8*k +: 8];
      end
    end
  end

endmodule
