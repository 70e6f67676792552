module vxu_lane_mac
  import vxu_pkg::*;
(
  input  logic        clk,
  input  logic [1:0]  code,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] accumulator,
  input  logic [3:0]  forward_we,
  input  logic [31:0] forward_data,
  output logic [31:0] sum
);

  // byte products
  logic            signed_mode;
  logic            half_mode;
  logic [3:0][15:0] product;
  logic [1:0][7:0]  middle;

  assign signed_mode = (code == MOP_SDOT);
  assign half_mode = (code == MOP_MLA16);

  // the low bytes of each halfword are multiplied unsigned for MLA16, so the dot-product
  // multipliers serve both forms
  for (genvar k = 0; k < 4; k++) begin : g_product
    logic signed [8:0] a_byte;
    logic signed [8:0] b_byte;

    assign a_byte = {signed_mode & a[8*k+7], a[8*k +: 8]};
    assign b_byte = {signed_mode & b[8*k+7], b[8*k +: 8]};
    assign product[k] = 16'(a_byte * b_byte);
  end

  // middle bytes of the halfword products, low eight bits only
  for (genvar h = 0; h < 2; h++) begin : g_cross
    assign middle[h] = (a[16*h+8 +: 8] * b[16*h +: 8]) + (a[16*h +: 8] * b[16*h+8 +: 8]);
  end

  // first stage register
  logic [3:0][15:0] term;
  logic [31:0]      accumulator_w;
  logic             signed_w;
  logic             half_w;

  always_ff @(posedge clk) begin
    term[0] <= product[0];
    term[1] <= half_mode ? {middle[0], 8'h00} : product[1];
    term[2] <= product[2];
    term[3] <= half_mode ? {middle[1], 8'h00} : product[3];
    accumulator_w <= accumulator;
    signed_w <= signed_mode;
    half_w <= half_mode;
  end

  // accumulator from the previous pair's result
  logic [31:0] addend;

  for (genvar k = 0; k < 4; k++) begin : g_addend
    assign addend[8*k +: 8] = forward_we[k] ? forward_data[8*k +: 8] : accumulator_w[8*k +: 8];
  end

  // for MLA16 terms 2 and 3 belong to the upper halfword and the carry out of the lower
  // halfword is dropped
  logic [3:0]  extend;
  logic [15:0] low_2;
  logic [15:0] low_3;
  logic [15:0] high_2;
  logic [15:0] high_3;
  logic [18:0] low_sum;
  logic [2:0]  low_carry;
  logic [15:0] high_sum;

  for (genvar k = 0; k < 4; k++) begin : g_extend
    assign extend[k] = signed_w & term[k][15];
  end

  assign low_2 = half_w ? 16'h0000 : term[2];
  assign low_3 = half_w ? 16'h0000 : term[3];
  assign high_2 = half_w ? term[2] : {16{extend[2]}};
  assign high_3 = half_w ? term[3] : {16{extend[3]}};
  assign low_sum = 19'(addend[15:0]) + 19'(term[0]) + 19'(term[1]) + 19'(low_2) + 19'(low_3);
  assign low_carry = half_w ? 3'b000 : low_sum[18:16];
  assign high_sum = addend[31:16] + {16{extend[0]}} + {16{extend[1]}} + high_2 + high_3 + 16'(low_carry);

  assign sum = {high_sum, low_sum[15:0]};

endmodule
