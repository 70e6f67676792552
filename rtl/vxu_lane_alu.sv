module vxu_lane_alu
  import vxu_pkg::*;
(
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [5:0]  code,
  input  logic [1:0]  ew,
  output logic [31:0] result,
  output logic [3:0]  compare
);

  // element layout
  logic       byte_mode;
  logic       half_mode;
  logic [3:0] first_byte;
  logic [3:0] last_byte;

  assign byte_mode = (ew == EW_BYTE);
  assign half_mode = (ew == EW_HALF);
  assign first_byte = byte_mode ? 4'b1111 : (half_mode ? 4'b0101 : 4'b0001);
  assign last_byte = byte_mode ? 4'b1111 : (half_mode ? 4'b1010 : 4'b1000);

  function automatic logic [3:0] from_last(input logic [3:0] flag, input logic byte_sel, input logic half_sel);
    if (byte_sel) begin
      return flag;
    end else if (half_sel) begin
      return {flag[3], flag[3], flag[1], flag[1]};
    end else begin
      return {4{flag[3]}};
    end
  endfunction

  // segmented adder
  logic        subtract;
  logic [31:0] b_in;
  logic [35:0] sum_a;
  logic [35:0] sum_b;
  logic [35:0] sum;
  logic [31:0] add_result;
  logic [3:0]  carry;

  assign subtract = !((code == OP_ADD) || (code == OP_SADD) || (code == OP_UADD));
  assign b_in = subtract ? ~b : b;

  // a spacer bit between bytes passes the carry on inside an element, and at an element
  // boundary kills it and generates the next element's carry-in instead
  assign sum_a = {1'b0, a[31:24], subtract | ~first_byte[3], a[23:16], subtract | ~first_byte[2],
                  a[15:8], subtract | ~first_byte[1], a[7:0]};
  assign sum_b = {1'b0, b_in[31:24], subtract & first_byte[3], b_in[23:16], subtract & first_byte[2],
                  b_in[15:8], subtract & first_byte[1], b_in[7:0]};
  assign sum = sum_a + sum_b + 36'(subtract);

  assign add_result = {sum[34:27], sum[25:18], sum[16:9], sum[7:0]};
  assign carry = {sum[35], sum[26] ^ ~first_byte[3], sum[17] ^ ~first_byte[2], sum[8] ^ ~first_byte[1]};

  // element flags
  logic [3:0] sign_a;
  logic [3:0] sign_b;
  logic [3:0] sign_result;
  logic [3:0] overflow;
  logic [3:0] equal_byte;
  logic [3:0] carry_element;
  logic [3:0] overflow_element;
  logic [3:0] negative_element;
  logic [3:0] less_signed;
  logic [3:0] less_unsigned;
  logic [3:0] equal;

  for (genvar j = 0; j < 4; j++) begin : g_flag
    assign sign_a[j] = a[8*j+7];
    assign sign_b[j] = b_in[8*j+7];
    assign sign_result[j] = add_result[8*j+7];
    assign equal_byte[j] = (a[8*j +: 8] == b[8*j +: 8]);
  end

  assign overflow = ~(sign_a ^ sign_b) & (sign_result ^ sign_a);
  assign carry_element = from_last(carry, byte_mode, half_mode);
  assign overflow_element = from_last(overflow, byte_mode, half_mode);
  assign negative_element = from_last(sign_a, byte_mode, half_mode);
  assign less_signed = from_last(sign_result ^ overflow, byte_mode, half_mode);
  assign less_unsigned = ~carry_element;

  always_comb begin
    if (byte_mode) begin
      equal = equal_byte;
    end else if (half_mode) begin
      equal = {{2{&equal_byte[3:2]}}, {2{&equal_byte[1:0]}}};
    end else begin
      equal = {4{&equal_byte}};
    end
  end

  // saturated sums
  logic [31:0] signed_sat;
  logic [31:0] unsigned_add_sat;
  logic [31:0] unsigned_sub_sat;

  for (genvar j = 0; j < 4; j++) begin : g_saturate
    logic [7:0] limit;

    assign limit = last_byte[j] ? {negative_element[j], {7{~negative_element[j]}}} : {8{~negative_element[j]}};
    assign signed_sat[8*j +: 8] = overflow_element[j] ? limit : add_result[8*j +: 8];
    assign unsigned_add_sat[8*j +: 8] = carry_element[j] ? 8'hFF : add_result[8*j +: 8];
    assign unsigned_sub_sat[8*j +: 8] = carry_element[j] ? add_result[8*j +: 8] : 8'h00;
  end

  // minimum and maximum
  logic [31:0] min_signed;
  logic [31:0] min_unsigned;
  logic [31:0] max_signed;
  logic [31:0] max_unsigned;

  for (genvar j = 0; j < 4; j++) begin : g_select
    assign min_signed[8*j +: 8] = less_signed[j] ? a[8*j +: 8] : b[8*j +: 8];
    assign min_unsigned[8*j +: 8] = less_unsigned[j] ? a[8*j +: 8] : b[8*j +: 8];
    assign max_signed[8*j +: 8] = less_signed[j] ? b[8*j +: 8] : a[8*j +: 8];
    assign max_unsigned[8*j +: 8] = less_unsigned[j] ? b[8*j +: 8] : a[8*j +: 8];
  end

  // shifts, amount taken modulo the element width
  logic [19:0]     amount;
  logic [3:0]      fill;
  logic [31:0]     right;
  logic [31:0]     left;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (byte_mode) begin
        amount[5*j +: 5] = {2'b00, b[8*j +: 3]};
      end else if (half_mode) begin
        amount[5*j +: 5] = {1'b0, b[16*(j/2) +: 4]};
      end else begin
        amount[5*j +: 5] = b[4:0];
      end
    end
  end

  assign fill = (code == OP_SRA) ? negative_element : 4'b0000;

  always_comb begin
    logic [63:0] right_wide;
    logic [63:0] left_wide;
    logic        in_element;

    in_element = 1'b0;
    right = a;
    left = a;
    for (int k = 0; k < 5; k++) begin
      right_wide = {32'b0, right};
      left_wide = {left, 32'b0};
      for (int i = 0; i < 32; i++) begin
        if (amount[5*(i/8) + k]) begin
          if (byte_mode) begin
            in_element = ((i % 8) + (1 << k) < 8);
          end else if (half_mode) begin
            in_element = ((i % 16) + (1 << k) < 16);
          end else begin
            in_element = (i + (1 << k) < 32);
          end
          right[i] = in_element ? right_wide[i + (1 << k)] : fill[i/8];
          if (byte_mode) begin
            in_element = ((i % 8) >= (1 << k));
          end else if (half_mode) begin
            in_element = ((i % 16) >= (1 << k));
          end else begin
            in_element = (i >= (1 << k));
          end
          left[i] = in_element & left_wide[i + 32 - (1 << k)];
        end
      end
    end
  end

  // result
  always_comb begin
    case (code)
      OP_ADD, OP_SUB: result = add_result;
      OP_SADD, OP_SSUB: result = signed_sat;
      OP_UADD: result = unsigned_add_sat;
      OP_USUB: result = unsigned_sub_sat;
      OP_MIN: result = min_signed;
      OP_MINU: result = min_unsigned;
      OP_MAX: result = max_signed;
      OP_MAXU: result = max_unsigned;
      OP_AND: result = a & b;
      OP_OR: result = a | b;
      OP_XOR: result = a ^ b;
      OP_SLL: result = left;
      OP_SRL, OP_SRA: result = right;
      default: result = 32'b0;
    endcase
  end

  // compare bit at the lowest byte of each element
  logic [3:0] outcome;

  always_comb begin
    case (code)
      OP_CMPEQ: outcome = equal;
      OP_CMPNE: outcome = ~equal;
      OP_CMPLT: outcome = less_signed;
      OP_CMPLTU: outcome = less_unsigned;
      OP_CMPLE: outcome = less_signed | equal;
      OP_CMPLEU: outcome = less_unsigned | equal;
      default: outcome = 4'b0000;
    endcase
  end

  assign compare = outcome & first_byte;

endmodule
