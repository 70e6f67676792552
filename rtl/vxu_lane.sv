module vxu_lane
  import vxu_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        lane_en,
  input  logic        op_alu_valid,
  input  logic [5:0]  op_alu_code,
  input  logic [1:0]  op_alu_ew,
  input  logic        op_alu_zero,
  input  logic        op_alu_wen,
  input  logic        op_alu_local,
  input  logic [4:0]  op_alu_vd,
  input  logic [4:0]  op_alu_vs1,
  input  logic [4:0]  op_alu_vs2,
  input  logic        op_mac_valid,
  input  logic [1:0]  op_mac_code,
  input  logic        op_mac_zero,
  input  logic        op_mac_local,
  input  logic [4:0]  op_mac_vd,
  input  logic [4:0]  op_mac_vs1,
  input  logic [4:0]  op_mac_vs2,
  input  logic [3:0]  mask_alu,
  input  logic [3:0]  mask_mac,
  input  logic [3:0]  mask_len,
  input  logic        ldw_valid,
  input  logic [4:0]  ldw_vd,
  input  logic [3:0]  ldw_we,
  input  logic [3:0]  ldw_sel,
  output logic [3:0]  cmp_bits,
  output logic [3:0]  fault_bits,
  output logic [31:0] gather_data,
  input  logic        scat_valid,
  input  logic [4:0]  scat_vd,
  input  logic [3:0]  scat_we,
  input  logic [31:0] scat_data,
  input  logic [31:0] ld_data,
  input  logic [3:0]  ld_fault,
  output logic [31:0] st_data,
  output logic [3:0]  st_strb,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int SRC_ALU_A = 0;
  localparam int SRC_ALU_B = 1;
  localparam int SRC_MAC_A = 2;
  localparam int SRC_MAC_B = 3;
  localparam int SRC_MAC_ACC = 4;

  // lane enable and root clock gate
  logic lane_on;
  logic lane_clk;
  logic reset_n;

  // one copy by the root clock gate and the north outputs, one beside the south outputs
  // A single flop cannot reach both edges inside the tile's share of the gather budget. Each copy
  // is its own instance, which synthesis keeps, so the two are not merged.
  logic lane_on_south;

  vxu_lane_enable u_enable_north (
    .clk     (clk),
    .lane_en (lane_en),
    .lane_on (lane_on)
  );

  vxu_lane_enable u_enable_south (
    .clk     (clk),
    .lane_en (lane_en),
    .lane_on (lane_on_south)
  );

  always_ff @(posedge clk) begin
    reset_n <= core_rst_n;
  end

  // the gate stays open during reset, so a disabled lane still clears its valid bits
  vxu_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_on | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // operation registers
  logic       alu_valid_r;
  logic       alu_wen_r;
  logic [5:0] alu_code_r;
  logic [1:0] alu_ew_r;
  logic       alu_zero_r;
  logic       alu_local_r;
  logic [4:0] alu_vd_r;
  logic [4:0] alu_vs1_r;
  logic [4:0] alu_vs2_r;
  logic       mac_valid_r;
  logic [1:0] mac_code_r;
  logic       mac_zero_r;
  logic       mac_local_r;
  logic [4:0] mac_vd_r;
  logic [4:0] mac_vs1_r;
  logic [4:0] mac_vs2_r;

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      alu_valid_r <= 1'b0;
      alu_wen_r <= 1'b0;
      mac_valid_r <= 1'b0;
    end else begin
      alu_valid_r <= op_alu_valid;
      alu_wen_r <= op_alu_wen;
      mac_valid_r <= op_mac_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    alu_code_r <= op_alu_code;
    alu_ew_r <= op_alu_ew;
    alu_zero_r <= op_alu_zero;
    alu_local_r <= op_alu_local;
    alu_vd_r <= op_alu_vd;
    alu_vs1_r <= op_alu_vs1;
    alu_vs2_r <= op_alu_vs2;
    mac_code_r <= op_mac_code;
    mac_zero_r <= op_mac_zero;
    mac_local_r <= op_mac_local;
    mac_vd_r <= op_mac_vd;
    mac_vs1_r <= op_mac_vs1;
    mac_vs2_r <= op_mac_vs2;
  end

  // decode
  logic store_r;
  logic compare_r;
  logic gather_r;
  logic splice_r;
  logic mac_run_r;

  assign store_r = alu_valid_r && (alu_code_r == OP_ST);
  assign compare_r = alu_valid_r && (alu_code_r >= OP_CMPEQ) && (alu_code_r <= OP_CMPLEU);
  assign gather_r = alu_valid_r && ((alu_code_r == OP_COMPACT) || (alu_code_r == OP_SPLICE));
  assign splice_r = alu_valid_r && (alu_code_r == OP_SPLICE);
  assign mac_run_r = mac_valid_r && (mac_code_r != 2'd3);

  // later stages seen by the register read
  logic [4:0]  alu_vd_e;
  logic [4:0]  mac_vd_e;
  logic [4:0]  mac_vd_w;
  logic [3:0]  alu_we_w;
  logic [31:0] alu_value_w;
  logic [3:0]  mac_we_m;
  logic [31:0] mac_result_m;
  logic [4:0]  mac_vd_m;
  logic        scatter_valid;
  logic [4:0]  scatter_vd;
  logic [3:0]  scatter_we;
  logic [31:0] scatter_data;
  logic        load_valid;
  logic [4:0]  load_vd;
  logic [3:0]  load_we;
  logic [3:0]  load_select;
  logic [31:0] load_l3;
  logic [3:0]  alu_port_we;
  logic [4:0]  alu_port_vd;
  logic [31:0] alu_port_data;
  logic [3:0]  load_port_we;
  logic [31:0] load_port_data;

  // register read
  logic [4:0][4:0]  read_addr;
  logic [4:0][31:0] read_data;

  assign read_addr[SRC_ALU_A] = alu_vs1_r;
  assign read_addr[SRC_ALU_B] = alu_vs2_r;
  assign read_addr[SRC_MAC_A] = mac_vs1_r;
  assign read_addr[SRC_MAC_B] = mac_vs2_r;
  assign read_addr[SRC_MAC_ACC] = mac_vd_r;

  vxu_lane_regfile u_regfile (
    .clk       (lane_clk),
    .scan_en   (scan_en),
    .alu_we    (alu_port_we),
    .alu_vd    (alu_port_vd),
    .alu_data  (alu_port_data),
    .mac_we    (mac_we_m),
    .mac_vd    (mac_vd_m),
    .mac_data  (mac_result_m),
    .load_we   (load_port_we),
    .load_vd   (load_vd),
    .load_data (load_port_data),
    .read_addr (read_addr),
    .read_data (read_data)
  );

  // bypass matches, found a cycle ahead against the producers of the next cycle
  logic [4:0] alu_hit_r;
  logic [4:0] mac_hit_r;
  logic       acc_hit_r;

  for (genvar p = 0; p < 5; p++) begin : g_match
    assign alu_hit_r[p] = (read_addr[p] == alu_vd_e);
    assign mac_hit_r[p] = (read_addr[p] == mac_vd_w);
  end

  assign acc_hit_r = (mac_vd_r == mac_vd_e);

  // execute stage registers
  logic [4:0][31:0] operand_e;
  logic [4:0]       alu_hit_e;
  logic [4:0]       mac_hit_e;
  logic             acc_hit_e;
  logic             alu_wen_e;
  logic             store_e;
  logic             compare_e;
  logic             gather_e;
  logic             splice_e;
  logic             mac_run_e;
  logic [5:0]       alu_code_e;
  logic [1:0]       alu_ew_e;
  logic             alu_zero_e;
  logic             alu_local_e;
  logic [1:0]       mac_code_e;
  logic             mac_zero_e;
  logic             mac_local_e;

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      alu_wen_e <= 1'b0;
      store_e <= 1'b0;
      compare_e <= 1'b0;
      gather_e <= 1'b0;
      splice_e <= 1'b0;
      mac_run_e <= 1'b0;
    end else begin
      alu_wen_e <= alu_wen_r;
      store_e <= store_r;
      compare_e <= compare_r;
      gather_e <= gather_r;
      splice_e <= splice_r;
      mac_run_e <= mac_run_r;
    end
  end

  always_ff @(posedge lane_clk) begin
    operand_e <= read_data;
    alu_hit_e <= alu_hit_r;
    mac_hit_e <= mac_hit_r;
    acc_hit_e <= acc_hit_r;
    alu_code_e <= alu_code_r;
    alu_ew_e <= alu_ew_r;
    alu_zero_e <= alu_zero_r;
    alu_local_e <= alu_local_r;
    alu_vd_e <= alu_vd_r;
    mac_code_e <= mac_code_r;
    mac_zero_e <= mac_zero_r;
    mac_local_e <= mac_local_r;
    mac_vd_e <= mac_vd_r;
  end

  // operand bypass
  logic [4:0][31:0] operand;

  for (genvar p = 0; p < 5; p++) begin : g_bypass
    vxu_lane_bypass u_bypass (
      .operand  (operand_e[p]),
      .alu_hit  (alu_hit_e[p]),
      .alu_we   (alu_we_w),
      .alu_data (alu_value_w),
      .mac_hit  (mac_hit_e[p]),
      .mac_we   (mac_we_m),
      .mac_data (mac_result_m),
      .selected (operand[p])
    );
  end

  // alu
  logic [31:0] alu_result;
  logic [3:0]  alu_compare;

  vxu_lane_alu u_alu (
    .a       (operand[SRC_ALU_A]),
    .b       (operand[SRC_ALU_B]),
    .code    (alu_code_e),
    .ew      (alu_ew_e),
    .result  (alu_result),
    .compare (alu_compare)
  );

  // mac, products in E and the accumulation in W
  logic [3:0]  acc_forward_we;
  logic [31:0] mac_sum;

  vxu_lane_mac u_mac (
    .clk          (lane_clk),
    .code         (mac_code_e),
    .a            (operand[SRC_MAC_A]),
    .b            (operand[SRC_MAC_B]),
    .accumulator  (operand[SRC_MAC_ACC]),
    .forward_we   (acc_forward_we),
    .forward_data (mac_result_m),
    .sum          (mac_sum)
  );

  // write stage registers
  logic [31:0] alu_result_w;
  logic [3:0]  compare_w;
  logic [3:0]  mask_alu_w;
  logic [3:0]  mask_mac_w;
  logic [3:0]  mask_len_w;
  logic        alu_wen_w;
  logic        store_w;
  logic        splice_w;
  logic        mac_run_w;
  logic [4:0]  alu_vd_w;
  logic [1:0]  alu_ew_w;
  logic        alu_zero_w;
  logic        alu_local_w;
  logic        mac_half_w;
  logic        mac_zero_w;
  logic        mac_local_w;
  logic        acc_hit_w;
  logic [31:0] store_stage;
  logic [31:0] splice_second;
  logic [31:0] gather_reg;

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      alu_wen_w <= 1'b0;
      store_w <= 1'b0;
      splice_w <= 1'b0;
      mac_run_w <= 1'b0;
    end else begin
      alu_wen_w <= alu_wen_e;
      store_w <= store_e;
      splice_w <= splice_e;
      mac_run_w <= mac_run_e;
    end
  end

  always_ff @(posedge lane_clk) begin
    alu_result_w <= alu_result;
    compare_w <= compare_e ? alu_compare : 4'b0000;
    mask_alu_w <= mask_alu;
    mask_mac_w <= mask_mac;
    mask_len_w <= mask_len;
    alu_vd_w <= alu_vd_e;
    alu_ew_w <= alu_ew_e;
    alu_zero_w <= alu_zero_e;
    alu_local_w <= alu_local_e;
    mac_vd_w <= mac_vd_e;
    mac_half_w <= (mac_code_e == MOP_MLA16);
    mac_zero_w <= mac_zero_e;
    mac_local_w <= mac_local_e;
    acc_hit_w <= acc_hit_e;
  end

  // store and gather capture
  always_ff @(posedge lane_clk) begin
    if (store_e) begin
      store_stage <= operand[SRC_ALU_A];
    end
    if (splice_e) begin
      splice_second <= operand[SRC_ALU_B];
    end
    if (gather_e) begin
      gather_reg <= operand[SRC_ALU_A];
    end else if (splice_w) begin
      gather_reg <= splice_second;
    end
  end

  // byte enables of the results
  logic [3:0] compare_predicate;
  logic [3:0] alu_active;
  logic [3:0] mac_active;
  logic [1:0] mac_ew_w;

  assign mac_ew_w = mac_half_w ? EW_HALF : EW_WORD;

  vxu_lane_mask u_alu_mask (
    .governing   (mask_alu_w),
    .use_compare (alu_local_w),
    .compare     (compare_predicate),
    .length      (mask_len_w),
    .ew          (alu_ew_w),
    .active      (alu_active)
  );

  vxu_lane_mask u_mac_mask (
    .governing   (mask_mac_w),
    .use_compare (mac_local_w),
    .compare     (compare_predicate),
    .length      (mask_len_w),
    .ew          (mac_ew_w),
    .active      (mac_active)
  );

  // the compare's active bytes are taken after the local choice, so a compare that itself
  // follows a compare passes on the predicate that the top will write
  always_ff @(posedge lane_clk) begin
    compare_predicate <= compare_w & alu_active;
  end

  assign alu_we_w = alu_wen_w ? (alu_active | {4{alu_zero_w}}) : 4'b0000;
  assign acc_forward_we = acc_hit_w ? mac_we_m : 4'b0000;

  for (genvar k = 0; k < 4; k++) begin : g_alu_value
    assign alu_value_w[8*k +: 8] = alu_active[k] ? alu_result_w[8*k +: 8] : 8'h00;
  end

  // mac result and store registers
  logic [31:0] st_data_reg;
  logic [3:0]  st_strb_reg;

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      mac_we_m <= 4'b0000;
    end else begin
      mac_we_m <= mac_run_w ? (mac_active | {4{mac_zero_w}}) : 4'b0000;
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < 4; k++) begin
      mac_result_m[8*k +: 8] <= mac_active[k] ? mac_sum[8*k +: 8] : 8'h00;
    end
    mac_vd_m <= mac_vd_w;
    if (store_w) begin
      st_data_reg <= store_stage;
    end
    st_strb_reg <= store_w ? alu_active : 4'b0000;
  end

  // scatter register
  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      scatter_valid <= 1'b0;
    end else begin
      scatter_valid <= scat_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    scatter_vd <= scat_vd;
    scatter_we <= scat_we;
    scatter_data <= scat_data;
  end

  // load return and load write
  logic [31:0] load_l0;
  logic [31:0] load_l1;
  logic [31:0] load_l2;
  logic [3:0]  fault_l0;

  always_ff @(posedge lane_clk) begin
    load_l0 <= ld_data;
    fault_l0 <= ld_fault;
    load_l1 <= load_l0;
    load_l2 <= load_l1;
    load_l3 <= load_l2;
  end

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= ldw_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    load_vd <= ldw_vd;
    load_we <= ldw_we;
    load_select <= ldw_sel;
  end

  assign load_port_we = load_valid ? load_we : 4'b0000;

  for (genvar k = 0; k < 4; k++) begin : g_load_value
    assign load_port_data[8*k +: 8] = load_select[k] ? load_l3[8*k +: 8] : 8'h00;
  end

  // alu write port, shared with the scatter result
  assign alu_port_we = scatter_valid ? scatter_we : alu_we_w;
  assign alu_port_vd = scatter_valid ? scatter_vd : alu_vd_w;
  assign alu_port_data = scatter_valid ? scatter_data : alu_value_w;

  // outputs, cleared while the lane is disabled
  assign cmp_bits = compare_w & {4{lane_on}};
  assign fault_bits = fault_l0 & {4{lane_on_south}};
  assign gather_data = gather_reg & {32{lane_on_south}};
  assign st_data = st_data_reg;
  assign st_strb = st_strb_reg & {4{lane_on_south}};

  // chains are stitched by the flow
  assign scan_out = 4'b0000;

endmodule
