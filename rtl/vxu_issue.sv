module vxu_issue
  import vxu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_sync_n,

  // skid buffer head
  input  logic                head_valid,
  input  logic [95:0]         head_op,
  input  logic [63:0]         head_scalar_a,
  input  logic [63:0]         head_scalar_b,
  output logic                pop,

  // state of the other units
  input  logic                lane_pending,
  input  logic                ldq_full,
  input  logic                ldff_pending,
  input  logic                ld_release,
  input  logic [4:0]          ld_release_vd,
  input  logic                net_busy,
  input  logic                net_done,
  input  logic [4:0]          net_done_vd,

  // broadcast registers
  output logic                op_alu_valid,
  output logic [5:0]          op_alu_code,
  output logic [1:0]          op_alu_ew,
  output logic                op_alu_zero,
  output logic                op_alu_wen,
  output logic                op_alu_local,
  output logic [4:0]          op_alu_vd,
  output logic [4:0]          op_alu_vs1,
  output logic [4:0]          op_alu_vs2,
  output logic                op_mac_valid,
  output logic [1:0]          op_mac_code,
  output logic                op_mac_zero,
  output logic                op_mac_local,
  output logic [4:0]          op_mac_vd,
  output logic [4:0]          op_mac_vs1,
  output logic [4:0]          op_mac_vs2,

  // load issue
  output logic                ld_push,
  output logic [3:0]          ld_push_tag,
  output logic [4:0]          ld_push_vd,
  output logic                ld_push_ldff,
  output logic                ld_push_zero,
  output logic                ld_push_nowrite,
  output logic [1:0]          ld_push_ew,
  output logic                ld_mask_pred,
  output logic [15:0]         ld_mask_select,
  output logic [1:0]          ld_mask_ew,

  // register read stage
  output logic                r_alu_pred,
  output logic [15:0]         r_alu_select,
  output logic                r_alu_bypass,
  output logic                r_mac_pred,
  output logic [15:0]         r_mac_select,
  output logic                r_mac_bypass,

  // execute stage
  output logic                e_pwrite,
  output logic                e_whilelt,
  output logic [1:0]          e_ew,
  output logic [LEN_BITS-1:0] e_value,
  output logic                e_setffr,
  output logic                e_setlen,
  output logic                e_net,
  output logic                e_splice,
  output logic [4:0]          e_vd,
  output logic                e_zero,
  output logic                e_nowrite,

  // write stage
  output logic                w_pwrite,
  output logic                w_cmp,
  output logic [3:0]          w_pd,
  output logic [1:0]          w_ew,
  output logic                w_local,
  output logic                w_pcnt,

  output logic                st_valid_q,
  output logic                pipe_busy
);

  localparam int ALU_STAGES = 4;
  localparam int MAC_STAGES = 5;
  localparam int D = 0;
  localparam int R = 1;
  localparam int E = 2;
  localparam int W = 3;

  typedef struct packed {
    logic valid;
    logic arith;
    logic wen;
    logic cmp;
    logic st;
    logic setlen;
    logic whilelt;
    logic pcnt;
    logic compact;
    logic splice;
    logic rdffr;
    logic setffr;
    logic nowrite;
    logic local_pred;
  } alu_ctrl_t;

  typedef struct packed {
    logic [1:0]          ew;
    logic                zero;
    logic                pred;
    logic [3:0]          pg;
    logic [3:0]          pd;
    logic [4:0]          vd;
    logic [LEN_BITS-1:0] value;
  } alu_data_t;

  typedef struct packed {
    logic       pred;
    logic [3:0] pg;
    logic [4:0] vd;
  } mac_data_t;

  // alu slot fields
  logic [5:0] code;
  logic [1:0] ew_field;
  logic [1:0] ew;
  logic       zero;
  logic       pred;
  logic [3:0] pg;
  logic [4:0] vd;
  logic [4:0] vs1;
  logic [4:0] vs2;
  logic [3:0] pd;
  logic [3:0] tag;

  assign code = head_op[ALU_OP_LO +: 6];
  assign ew_field = head_op[ALU_EW_LO +: 2];
  assign ew = (ew_field == 2'd3) ? EW_WORD : ew_field;
  assign zero = head_op[ALU_ZERO];
  assign pred = head_op[ALU_PRED];
  assign pg = head_op[ALU_PG_LO +: 4];
  assign vd = head_op[ALU_VD_LO +: 5];
  assign vs1 = head_op[ALU_VS1_LO +: 5];
  assign vs2 = head_op[ALU_VS2_LO +: 5];
  assign pd = head_op[ALU_PD_LO +: 4];
  assign tag = head_op[ALU_TAG_LO +: 4];

  // mac slot fields
  logic [1:0] mac_code;
  logic       mac_zero;
  logic       mac_pred;
  logic [3:0] mac_pg;
  logic [4:0] mac_vd;
  logic [4:0] mac_vs1;
  logic [4:0] mac_vs2;
  logic       mac_valid;

  assign mac_code = head_op[MAC_BASE + MAC_OP_LO +: 2];
  assign mac_zero = head_op[MAC_BASE + MAC_ZERO];
  assign mac_pred = head_op[MAC_BASE + MAC_PRED];
  assign mac_pg = head_op[MAC_BASE + MAC_PG_LO +: 4];
  assign mac_vd = head_op[MAC_BASE + MAC_VD_LO +: 5];
  assign mac_vs1 = head_op[MAC_BASE + MAC_VS1_LO +: 5];
  assign mac_vs2 = head_op[MAC_BASE + MAC_VS2_LO +: 5];
  assign mac_valid = head_op[MAC_BASE + MAC_VALID] && (mac_code != 2'd3);

  // alu slot decode
  logic alu_on;
  logic is_arith;
  logic is_cmp;
  logic is_ld;
  logic is_ldff;
  logic is_st;
  logic is_setlen;
  logic is_whilelt;
  logic is_pcnt;
  logic is_compact;
  logic is_splice;
  logic is_rdffr;
  logic is_setffr;
  logic alu_valid;
  logic is_load;
  logic is_net;
  logic reads_vs1;
  logic reads_vs2;
  logic writes_vd;
  logic same_vd;

  assign alu_on = head_op[ALU_VALID];
  assign is_arith = alu_on && (code[5:4] == 2'b00);
  assign is_cmp = alu_on && (code >= OP_CMPEQ) && (code <= OP_CMPLEU);
  assign is_ld = alu_on && (code == OP_LD);
  assign is_ldff = alu_on && (code == OP_LDFF);
  assign is_st = alu_on && (code == OP_ST);
  assign is_setlen = alu_on && (code == OP_SETLEN);
  assign is_whilelt = alu_on && (code == OP_WHILELT);
  assign is_pcnt = alu_on && (code == OP_PCNT);
  assign is_compact = alu_on && (code == OP_COMPACT);
  assign is_splice = alu_on && (code == OP_SPLICE);
  assign is_rdffr = alu_on && (code == OP_RDFFR);
  assign is_setffr = alu_on && (code == OP_SETFFR);

  assign alu_valid = is_arith || is_cmp || is_ld || is_ldff || is_st || is_setlen || is_whilelt || is_pcnt
                     || is_compact || is_splice || is_rdffr || is_setffr;
  assign is_load = is_ld || is_ldff;
  assign is_net = is_compact || is_splice;
  assign reads_vs1 = is_arith || is_cmp || is_st || is_net;
  assign reads_vs2 = is_arith || is_cmp || is_splice;
  assign writes_vd = is_arith || is_load || is_net;
  assign same_vd = mac_valid && (mac_vd == vd);

  // scalar operands
  logic signed [64:0] distance;
  logic               distance_none;
  logic               distance_all;
  logic [LEN_BITS-1:0] while_count;
  logic [63:0]        length_limit;
  logic [LEN_BITS-1:0] length_elements;
  logic [LEN_BITS-1:0] set_length;

  assign distance = $signed({head_scalar_b[63], head_scalar_b}) - $signed({head_scalar_a[63], head_scalar_a});
  assign distance_none = distance[64] || (distance == 65'sd0);
  assign distance_all = !distance[64] && (distance[63:0] >= 64'(VBYTES));
  assign while_count = distance_none ? '0 : (distance_all ? LEN_BITS'(VBYTES) : distance[LEN_BITS-1:0]);

  assign length_limit = 64'(VBYTES) >> ew;
  assign length_elements = (head_scalar_a >= length_limit) ? LEN_BITS'(length_limit) : head_scalar_a[LEN_BITS-1:0];
  assign set_length = length_elements << ew;

  // pipeline stages, D (broadcast) to W for the alu slot and D to MW for the mac slot
  alu_ctrl_t [ALU_STAGES-1:0] alu_ctrl;
  alu_data_t [ALU_STAGES-1:0] alu_data;
  logic      [MAC_STAGES-1:0] mac_live;
  mac_data_t [MAC_STAGES-1:0] mac_data;

  // the pair issued in the previous cycle sits in D
  logic prev_cmp;
  logic alu_local;
  logic mac_local;

  assign prev_cmp = alu_ctrl[D].cmp;
  assign alu_local = pred && prev_cmp && (alu_data[D].pd == pg);
  assign mac_local = mac_pred && prev_cmp && (alu_data[D].pd == mac_pg);

  // scoreboard
  logic [31:0] ld_pend;
  logic [31:0] net_pend;
  logic [15:0] pred_pend;
  logic        len_pend;
  logic        net_early;
  logic        alu_writes_vd;
  logic        mac_writes_vd;

  always_comb begin
    pred_pend = '0;
    len_pend = 1'b0;
    net_early = 1'b0;
    alu_writes_vd = 1'b0;
    mac_writes_vd = 1'b0;
    for (int k = 0; k < ALU_STAGES; k++) begin
      if (alu_ctrl[k].cmp || alu_ctrl[k].whilelt || alu_ctrl[k].rdffr) begin
        pred_pend[alu_data[k].pd] = 1'b1;
      end
      if (alu_ctrl[k].wen && (alu_data[k].vd == vd)) begin
        alu_writes_vd = 1'b1;
      end
    end
    for (int k = 0; k < W; k++) begin
      if (alu_ctrl[k].setlen) begin
        len_pend = 1'b1;
      end
      if (alu_ctrl[k].compact || alu_ctrl[k].splice) begin
        net_early = 1'b1;
      end
    end
    for (int k = 0; k < MAC_STAGES; k++) begin
      if (mac_live[k] && (mac_data[k].vd == vd)) begin
        mac_writes_vd = 1'b1;
      end
    end
  end

  // holds
  logic hold_mac_result;
  logic hold_load_reg;
  logic hold_net_reg;
  logic hold_write_port;
  logic hold_network;
  logic hold_load_dest;
  logic hold_pred;
  logic hold_len;
  logic hold_ffr;
  logic hold_queue;
  logic hold;
  logic issue;

  assign hold_mac_result = mac_live[D]
                           && ((reads_vs1 && (vs1 == mac_data[D].vd))
                               || (reads_vs2 && (vs2 == mac_data[D].vd))
                               || (mac_valid && ((mac_vs1 == mac_data[D].vd) || (mac_vs2 == mac_data[D].vd))));

  assign hold_load_reg = (reads_vs1 && ld_pend[vs1]) || (reads_vs2 && ld_pend[vs2]) || (writes_vd && ld_pend[vd])
                         || (mac_valid && (ld_pend[mac_vs1] || ld_pend[mac_vs2] || ld_pend[mac_vd]));

  assign hold_net_reg = (reads_vs1 && net_pend[vs1]) || (reads_vs2 && net_pend[vs2]) || (writes_vd && net_pend[vd])
                        || (mac_valid && (net_pend[mac_vs1] || net_pend[mac_vs2] || net_pend[mac_vd]));

  // the alu write port is taken by compact at edge s+8 and by splice at s+9
  assign hold_write_port = is_arith && (alu_ctrl[E].compact || alu_ctrl[W].splice);

  assign hold_network = is_net && (net_early || net_busy);
  assign hold_load_dest = is_load && (alu_writes_vd || mac_writes_vd);
  assign hold_pred = (is_load || is_net || is_pcnt) && pred && pred_pend[pg];
  assign hold_len = is_load && len_pend;
  assign hold_ffr = (is_rdffr || is_setffr) && ldff_pending;
  assign hold_queue = is_load && ldq_full;

  assign hold = hold_mac_result || hold_load_reg || hold_net_reg || hold_write_port || hold_network
                || hold_load_dest || hold_pred || hold_len || hold_ffr || hold_queue || lane_pending;
  assign issue = head_valid && !hold;
  assign pop = issue;

  // decoded pair
  alu_ctrl_t alu_ctrl_next;
  alu_data_t alu_data_next;
  mac_data_t mac_data_next;

  always_comb begin
    alu_ctrl_next.valid = issue && alu_valid;
    alu_ctrl_next.arith = issue && is_arith;
    alu_ctrl_next.wen = issue && is_arith && !same_vd;
    alu_ctrl_next.cmp = issue && is_cmp;
    alu_ctrl_next.st = issue && is_st;
    alu_ctrl_next.setlen = issue && is_setlen;
    alu_ctrl_next.whilelt = issue && is_whilelt;
    alu_ctrl_next.pcnt = issue && is_pcnt;
    alu_ctrl_next.compact = issue && is_compact;
    alu_ctrl_next.splice = issue && is_splice;
    alu_ctrl_next.rdffr = issue && is_rdffr;
    alu_ctrl_next.setffr = issue && is_setffr;
    alu_ctrl_next.nowrite = issue && same_vd;
    alu_ctrl_next.local_pred = issue && alu_valid && alu_local;
    alu_data_next.ew = ew;
    alu_data_next.zero = zero;
    alu_data_next.pred = pred;
    alu_data_next.pg = pg;
    alu_data_next.pd = pd;
    alu_data_next.vd = vd;
    alu_data_next.value = is_whilelt ? while_count : set_length;
    mac_data_next.pred = mac_pred;
    mac_data_next.pg = mac_pg;
    mac_data_next.vd = mac_vd;
  end

  // stage registers
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int k = 0; k < ALU_STAGES; k++) begin
        alu_ctrl[k] <= '0;
      end
      for (int k = 0; k < MAC_STAGES; k++) begin
        mac_live[k] <= 1'b0;
      end
      op_mac_local <= 1'b0;
      st_valid_q <= 1'b0;
    end else begin
      alu_ctrl[0] <= alu_ctrl_next;
      for (int k = 1; k < ALU_STAGES; k++) begin
        alu_ctrl[k] <= alu_ctrl[k-1];
      end
      mac_live[0] <= issue && mac_valid;
      for (int k = 1; k < MAC_STAGES; k++) begin
        mac_live[k] <= mac_live[k-1];
      end
      op_mac_local <= issue && mac_valid && mac_local;
      st_valid_q <= alu_ctrl[W].st;
    end
  end

  always_ff @(posedge clk) begin
    alu_data[0] <= alu_data_next;
    for (int k = 1; k < ALU_STAGES; k++) begin
      alu_data[k] <= alu_data[k-1];
    end
    mac_data[0] <= mac_data_next;
    for (int k = 1; k < MAC_STAGES; k++) begin
      mac_data[k] <= mac_data[k-1];
    end
    op_alu_code <= code;
    op_alu_vs1 <= vs1;
    op_alu_vs2 <= vs2;
    op_mac_code <= mac_code;
    op_mac_zero <= mac_zero;
    op_mac_vs1 <= mac_vs1;
    op_mac_vs2 <= mac_vs2;
  end

  // pending vector register writes of loads and of the network
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ld_pend <= '0;
      net_pend <= '0;
    end else begin
      if (ld_release) begin
        ld_pend[ld_release_vd] <= 1'b0;
      end
      if (issue && is_load) begin
        ld_pend[vd] <= 1'b1;
      end
      if (net_done) begin
        net_pend[net_done_vd] <= 1'b0;
      end
      if (issue && is_net) begin
        net_pend[vd] <= 1'b1;
      end
    end
  end

  // broadcast
  assign op_alu_valid = alu_ctrl[D].valid;
  assign op_alu_ew = alu_data[D].ew;
  assign op_alu_zero = alu_data[D].zero;
  assign op_alu_wen = alu_ctrl[D].wen;
  assign op_alu_local = alu_ctrl[D].local_pred;
  assign op_alu_vd = alu_data[D].vd;
  assign op_mac_valid = mac_live[D];
  assign op_mac_vd = mac_data[D].vd;

  // load queue entry
  assign ld_push = issue && is_load;
  assign ld_push_tag = tag;
  assign ld_push_vd = vd;
  assign ld_push_ldff = is_ldff;
  assign ld_push_zero = zero;
  assign ld_push_nowrite = same_vd;
  assign ld_push_ew = ew;

  // The active bytes of a load are formed in D from the same predicate, length and lane
  // enables as at issue, because the holds let nothing write them in between.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 16; p++) begin
      ld_mask_select[p] <= (pg == 4'(p));
    end
  end

  assign ld_mask_pred = alu_data[D].pred;
  assign ld_mask_ew = alu_data[D].ew;

  // Governing predicate selects for the mask registers, one-hot in R.
  // A whilelt or rdffr writes its predicate at the end of W, so the operation right
  // behind it takes the value from the top's W register instead.
  logic early_write;

  assign early_write = alu_ctrl[E].whilelt || alu_ctrl[E].rdffr;

  assign r_alu_pred = alu_data[R].pred;
  assign r_mac_pred = mac_data[R].pred;
  assign r_alu_bypass = early_write && (alu_data[E].pd == alu_data[R].pg);
  assign r_mac_bypass = early_write && (alu_data[E].pd == mac_data[R].pg);

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      r_alu_select[p] = (alu_data[R].pg == 4'(p)) && !(early_write && (alu_data[E].pd == 4'(p)));
      r_mac_select[p] = (mac_data[R].pg == 4'(p)) && !(early_write && (alu_data[E].pd == 4'(p)));
    end
  end

  // execute stage
  assign e_pwrite = early_write;
  assign e_whilelt = alu_ctrl[E].whilelt;
  assign e_ew = alu_data[E].ew;
  assign e_value = alu_data[E].value;
  assign e_setffr = alu_ctrl[E].setffr;
  assign e_setlen = alu_ctrl[E].setlen;
  assign e_net = alu_ctrl[E].compact || alu_ctrl[E].splice;
  assign e_splice = alu_ctrl[E].splice;
  assign e_vd = alu_data[E].vd;
  assign e_zero = alu_data[E].zero;
  assign e_nowrite = alu_ctrl[E].nowrite;

  // write stage
  assign w_pwrite = alu_ctrl[W].whilelt || alu_ctrl[W].rdffr;
  assign w_cmp = alu_ctrl[W].cmp;
  assign w_pd = alu_data[W].pd;
  assign w_ew = alu_data[W].ew;
  assign w_local = alu_ctrl[W].local_pred;
  assign w_pcnt = alu_ctrl[W].pcnt;

  always_comb begin
    pipe_busy = 1'b0;
    for (int k = 0; k < ALU_STAGES; k++) begin
      pipe_busy = pipe_busy || alu_ctrl[k].valid;
    end
    for (int k = 0; k < MAC_STAGES; k++) begin
      pipe_busy = pipe_busy || mac_live[k];
    end
  end

endmodule
