module vxu_network
  import vxu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       lane_en,

  // operation in E
  input  logic                   e_net,
  input  logic                   e_splice,
  input  logic [4:0]             e_vd,
  input  logic                   e_zero,
  input  logic                   e_nowrite,
  input  logic [LANES-1:0]       e_select,
  input  logic [LANES-1:0]       e_inside,

  // gather and scatter buses
  input  logic [LANES-1:0][31:0] gather_data,
  output logic                   scat_valid,
  output logic [4:0]             scat_vd,
  output logic [LANES-1:0]       scat_we,
  output logic [LANES-1:0][31:0] scat_data,

  output logic                   busy,
  output logic                   done,
  output logic [4:0]             done_vd
);

  localparam int SHIFT_BITS = $clog2(LANES);
  localparam int COUNT_BITS = $clog2(LANES + 1);

  // W: the gather registers in the tiles load
  logic             w_valid;
  logic             w_splice;
  logic [4:0]       w_vd;
  logic             w_zero;
  logic             w_nowrite;
  logic [LANES-1:0] w_select;
  logic [LANES-1:0] w_inside;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= e_net;
    end
  end

  always_ff @(posedge clk) begin
    w_splice <= e_splice;
    w_vd <= e_vd;
    w_zero <= e_zero;
    w_nowrite <= e_nowrite;
    w_select <= e_select;
    w_inside <= e_inside;
  end

  // source elements, from the first active to the last for splice
  logic [LANES-1:0]                 from_first;
  logic [LANES-1:0]                 to_last;
  logic [LANES-1:0]                 source;
  logic [LANES-1:0][SHIFT_BITS-1:0] w_shift;
  logic [COUNT_BITS-1:0]            w_count;
  logic [LANES-1:0]                 first_level [SHIFT_BITS+1];
  logic [LANES-1:0]                 last_level [SHIFT_BITS+1];

  assign first_level[0] = w_select;
  assign last_level[0] = w_select;

  for (genvar d = 0; d < SHIFT_BITS; d++) begin : gen_range
    assign first_level[d+1] = first_level[d] | (first_level[d] << (1 << d));
    assign last_level[d+1] = last_level[d] | (last_level[d] >> (1 << d));
  end

  assign from_first = first_level[SHIFT_BITS];
  assign to_last = last_level[SHIFT_BITS];
  assign source = w_splice ? (from_first & to_last) : w_select;

  // inactive elements at or below each position, as a prefix sum
  for (genvar d = 0; d <= SHIFT_BITS; d++) begin : gen_gap
    logic [LANES-1:0][COUNT_BITS-1:0] count;

    for (genvar i = 0; i < LANES; i++) begin : gen_word
      if (d == 0) begin : gen_start
        assign count[i] = COUNT_BITS'(!source[i]);
      end else if (i >= (1 << (d - 1))) begin : gen_add
        assign count[i] = gen_gap[d-1].count[i] + gen_gap[d-1].count[i - (1 << (d - 1))];
      end else begin : gen_keep
        assign count[i] = gen_gap[d-1].count[i];
      end
    end
  end

  assign w_shift[0] = '0;

  for (genvar i = 1; i < LANES; i++) begin : gen_shift
    assign w_shift[i] = gen_gap[SHIFT_BITS].count[i-1][SHIFT_BITS-1:0];
  end

  assign w_count = COUNT_BITS'(LANES) - gen_gap[SHIFT_BITS].count[LANES-1];

  // input register: operand a at s+5, splice operand b at s+6
  logic                             a_valid;
  logic                             b_valid;
  logic                             a_splice;
  logic [4:0]                       n_vd;
  logic                             n_zero;
  logic                             n_nowrite;
  logic [LANES-1:0]                 n_inside;
  logic [COUNT_BITS-1:0]            n_count;
  logic [LANES-1:0]                 x_valid;
  logic [LANES-1:0][SHIFT_BITS-1:0] x_shift;
  logic [LANES-1:0][31:0]           in_data;
  logic                             in_load;
  logic                             in_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= w_valid;
      b_valid <= a_valid && a_splice;
    end
  end

  always_ff @(posedge clk) begin
    if (w_valid) begin
      a_splice <= w_splice;
      n_vd <= w_vd;
      n_zero <= w_zero;
      n_nowrite <= w_nowrite;
      n_inside <= w_inside;
      n_count <= w_count;
    end
  end

  // The second splice pass places operand b above the first pass's elements. It runs
  // through the same compress network, on reversed element order with a uniform shift.
  always_ff @(posedge clk) begin
    if (w_valid) begin
      x_valid <= source;
      x_shift <= w_shift;
    end else if (a_valid && a_splice) begin
      x_valid <= '1;
      x_shift <= {LANES{n_count[SHIFT_BITS-1:0]}};
    end
  end

  assign in_load = w_valid || (a_valid && a_splice);

  vxu_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_load),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= gather_data;
  end

  logic [LANES-1:0][31:0] x_data;

  for (genvar i = 0; i < LANES; i++) begin : gen_reverse
    assign x_data[i] = b_valid ? in_data[LANES-1-i] : in_data[i];
  end

  // Compress, smallest shift first, so no two elements ever meet. An element with no
  // source above it takes its own index as the source, which its move bit (always 0) masks.
  for (genvar k = 0; k < SHIFT_BITS; k++) begin : gen_control
    logic [LANES-1:0]                 valid;
    logic [LANES-1:0][SHIFT_BITS-1:0] shift;
    logic [LANES-1:0]                 stay;
    logic [LANES-1:0]                 move;

    for (genvar j = 0; j < LANES; j++) begin : gen_word
      localparam int ABOVE = (j + (1 << k) < LANES) ? j + (1 << k) : j;

      if (k == 0) begin : gen_input
        assign valid[j] = x_valid[j];
        assign shift[j] = x_shift[j];
      end else begin : gen_step
        localparam int FROM = (j + (1 << (k - 1)) < LANES) ? j + (1 << (k - 1)) : j;

        assign valid[j] = gen_control[k-1].stay[j] || gen_control[k-1].move[j];
        assign shift[j] = ({SHIFT_BITS{gen_control[k-1].stay[j]}} & gen_control[k-1].shift[j])
                          | ({SHIFT_BITS{gen_control[k-1].move[j]}} & gen_control[k-1].shift[FROM]);
      end

      assign stay[j] = valid[j] && !shift[j][k];
      assign move[j] = (ABOVE != j) && valid[ABOVE] && shift[ABOVE][k];
    end
  end

  for (genvar k = 0; k <= SHIFT_BITS; k++) begin : gen_level
    logic [LANES-1:0][31:0] data;

    for (genvar j = 0; j < LANES; j++) begin : gen_word
      if (k == 0) begin : gen_input
        assign data[j] = x_data[j];
      end else begin : gen_step
        localparam int FROM = (j + (1 << (k - 1)) < LANES) ? j + (1 << (k - 1)) : j;

        assign data[j] = ({32{gen_control[k-1].stay[j]}} & gen_level[k-1].data[j])
                         | ({32{gen_control[k-1].move[j]}} & gen_level[k-1].data[FROM]);
      end
    end
  end

  // Output register, one clock gate per word. It holds the first splice pass, and the
  // second pass reloads only the words above it and those it must zero.
  logic                   finish;
  logic [LANES-1:0][31:0] out_data;
  logic [LANES-1:0]       out_load;
  logic                   out_valid;

  assign finish = (a_valid && !a_splice) || b_valid;

  for (genvar j = 0; j < LANES; j++) begin : gen_result
    logic [31:0] word;

    assign word = b_valid ? gen_level[SHIFT_BITS].data[LANES-1-j] : gen_level[SHIFT_BITS].data[j];
    assign out_data[j] = (finish && !n_inside[j]) ? 32'd0 : word;
    assign out_load[j] = a_valid || (b_valid && ((COUNT_BITS'(j) >= n_count) || !n_inside[j]));
  end

  for (genvar j = 0; j < LANES; j++) begin : gen_out
    logic        out_clk;
    logic [31:0] word;

    vxu_clock_gate u_gate (
      .clk         (clk),
      .enable      (out_load[j]),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      word <= out_data[j];
    end

    assign scat_data[j] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_valid <= 1'b0;
      scat_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      out_valid <= finish;
      scat_valid <= finish && !n_nowrite;
      done <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    scat_vd <= n_vd;
    scat_we <= lane_en & (n_inside | {LANES{n_zero}});
    done_vd <= scat_vd;
  end

  assign busy = w_valid || a_valid || b_valid || out_valid;

endmodule
