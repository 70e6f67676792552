module vxu
  import vxu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // issue channel
  input  logic                   iss_valid,
  output logic                   iss_ready,
  input  logic [95:0]            iss_op,
  input  logic [63:0]            iss_scalar_a,
  input  logic [63:0]            iss_scalar_b,

  // status
  output logic                   sts_valid,
  output logic [15:0]            sts_data,

  // load return and store data
  input  logic                   ld_valid,
  input  logic [3:0]             ld_tag,
  input  logic [VLEN-1:0]        ld_data,
  input  logic [VLEN/8-1:0]      ld_fault,
  output logic                   st_valid,
  output logic [VLEN-1:0]        st_data,
  output logic [VLEN/8-1:0]      st_strb,

  // ahb-lite
  input  logic                   fclk,
  input  logic                   frst_n,
  input  logic                   hsel,
  input  logic [31:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [2:0]             hburst,
  input  logic [3:0]             hprot,
  input  logic                   hmastlock,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,

  // scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  vxu_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  vxu_reset_sync u_fabric_reset (
    .clk        (fclk),
    .rst_n      (frst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (fabric_rst_sync_n)
  );

  // skid buffer
  logic        iss_ready_q;
  logic        head_valid;
  logic [95:0] head_op;
  logic [63:0] head_scalar_a;
  logic [63:0] head_scalar_b;
  logic        pop;

  vxu_skid u_skid (
    .clk           (clk),
    .rst_sync_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .in_valid      (iss_valid),
    .in_ready      (iss_ready_q),
    .in_op         (iss_op),
    .in_scalar_a   (iss_scalar_a),
    .in_scalar_b   (iss_scalar_b),
    .head_valid    (head_valid),
    .head_op       (head_op),
    .head_scalar_a (head_scalar_a),
    .head_scalar_b (head_scalar_b),
    .pop           (pop)
  );

  // issue control
  logic                lane_pending;
  logic                ldq_full;
  logic                ldq_empty;
  logic                ldff_pending;
  logic [3:0]          ldq_occupancy;
  logic                ld_busy;
  logic                ld_release;
  logic [4:0]          ld_release_vd;
  logic                net_busy;
  logic                net_done;
  logic [4:0]          net_done_vd;
  logic                op_alu_valid;
  logic [5:0]          op_alu_code;
  logic [1:0]          op_alu_ew;
  logic                op_alu_zero;
  logic                op_alu_wen;
  logic                op_alu_local;
  logic [4:0]          op_alu_vd;
  logic [4:0]          op_alu_vs1;
  logic [4:0]          op_alu_vs2;
  logic                op_mac_valid;
  logic [1:0]          op_mac_code;
  logic                op_mac_zero;
  logic                op_mac_local;
  logic [4:0]          op_mac_vd;
  logic [4:0]          op_mac_vs1;
  logic [4:0]          op_mac_vs2;
  logic                ld_push;
  logic [3:0]          ld_push_tag;
  logic [4:0]          ld_push_vd;
  logic                ld_push_ldff;
  logic                ld_push_zero;
  logic                ld_push_nowrite;
  logic [1:0]          ld_push_ew;
  logic                ld_mask_pred;
  logic [15:0]         ld_mask_select;
  logic [1:0]          ld_mask_ew;
  logic                r_alu_pred;
  logic [15:0]         r_alu_select;
  logic                r_alu_bypass;
  logic                r_mac_pred;
  logic [15:0]         r_mac_select;
  logic                r_mac_bypass;
  logic                e_pwrite;
  logic                e_whilelt;
  logic [1:0]          e_ew;
  logic [LEN_BITS-1:0] e_value;
  logic                e_setffr;
  logic                e_setlen;
  logic                e_net;
  logic                e_splice;
  logic [4:0]          e_vd;
  logic                e_zero;
  logic                e_nowrite;
  logic                w_pwrite;
  logic                w_cmp;
  logic [3:0]          w_pd;
  logic [1:0]          w_ew;
  logic                w_local;
  logic                w_pcnt;
  logic                st_valid_q;
  logic                pipe_busy;

  vxu_issue u_issue (
    .clk             (clk),
    .rst_sync_n      (core_rst_sync_n),
    .head_valid      (head_valid),
    .head_op         (head_op),
    .head_scalar_a   (head_scalar_a),
    .head_scalar_b   (head_scalar_b),
    .pop             (pop),
    .lane_pending    (lane_pending),
    .ldq_full        (ldq_full),
    .ldff_pending    (ldff_pending),
    .ld_release      (ld_release),
    .ld_release_vd   (ld_release_vd),
    .net_busy        (net_busy),
    .net_done        (net_done),
    .net_done_vd     (net_done_vd),
    .op_alu_valid    (op_alu_valid),
    .op_alu_code     (op_alu_code),
    .op_alu_ew       (op_alu_ew),
    .op_alu_zero     (op_alu_zero),
    .op_alu_wen      (op_alu_wen),
    .op_alu_local    (op_alu_local),
    .op_alu_vd       (op_alu_vd),
    .op_alu_vs1      (op_alu_vs1),
    .op_alu_vs2      (op_alu_vs2),
    .op_mac_valid    (op_mac_valid),
    .op_mac_code     (op_mac_code),
    .op_mac_zero     (op_mac_zero),
    .op_mac_local    (op_mac_local),
    .op_mac_vd       (op_mac_vd),
    .op_mac_vs1      (op_mac_vs1),
    .op_mac_vs2      (op_mac_vs2),
    .ld_push         (ld_push),
    .ld_push_tag     (ld_push_tag),
    .ld_push_vd      (ld_push_vd),
    .ld_push_ldff    (ld_push_ldff),
    .ld_push_zero    (ld_push_zero),
    .ld_push_nowrite (ld_push_nowrite),
    .ld_push_ew      (ld_push_ew),
    .ld_mask_pred    (ld_mask_pred),
    .ld_mask_select  (ld_mask_select),
    .ld_mask_ew      (ld_mask_ew),
    .r_alu_pred      (r_alu_pred),
    .r_alu_select    (r_alu_select),
    .r_alu_bypass    (r_alu_bypass),
    .r_mac_pred      (r_mac_pred),
    .r_mac_select    (r_mac_select),
    .r_mac_bypass    (r_mac_bypass),
    .e_pwrite        (e_pwrite),
    .e_whilelt       (e_whilelt),
    .e_ew            (e_ew),
    .e_value         (e_value),
    .e_setffr        (e_setffr),
    .e_setlen        (e_setlen),
    .e_net           (e_net),
    .e_splice        (e_splice),
    .e_vd            (e_vd),
    .e_zero          (e_zero),
    .e_nowrite       (e_nowrite),
    .w_pwrite        (w_pwrite),
    .w_cmp           (w_cmp),
    .w_pd            (w_pd),
    .w_ew            (w_ew),
    .w_local         (w_local),
    .w_pcnt          (w_pcnt),
    .st_valid_q      (st_valid_q),
    .pipe_busy       (pipe_busy)
  );

  // predicates, first-fault register, length and masks
  logic [LANES-1:0]    lane_en;
  logic [LANES-1:0]    lane_en_next;
  logic [VBYTES-1:0]   mask_alu;
  logic [VBYTES-1:0]   mask_mac;
  logic [VBYTES-1:0]   mask_len;
  logic [VBYTES-1:0]   cmp_bits;
  logic [LEN_BITS-1:0] pcnt_count;
  logic [VBYTES-1:0]   ld_active;
  logic                ffr_update;
  logic [VBYTES-1:0]   ffr_keep;
  logic [LEN_BITS-1:0] len;
  logic [VBYTES-1:0]   ffr;

  vxu_pred u_pred (
    .clk          (clk),
    .rst_sync_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .lane_en_next (lane_en_next),
    .r_alu_pred   (r_alu_pred),
    .r_alu_select (r_alu_select),
    .r_alu_bypass (r_alu_bypass),
    .r_mac_pred   (r_mac_pred),
    .r_mac_select (r_mac_select),
    .r_mac_bypass (r_mac_bypass),
    .e_pwrite     (e_pwrite),
    .e_whilelt    (e_whilelt),
    .e_ew         (e_ew),
    .e_value      (e_value),
    .e_setffr     (e_setffr),
    .e_setlen     (e_setlen),
    .mask_alu     (mask_alu),
    .mask_mac     (mask_mac),
    .mask_len     (mask_len),
    .w_pwrite     (w_pwrite),
    .w_cmp        (w_cmp),
    .w_pd         (w_pd),
    .w_ew         (w_ew),
    .w_local      (w_local),
    .cmp_bits     (cmp_bits),
    .pcnt_count   (pcnt_count),
    .ld_pred      (ld_mask_pred),
    .ld_select    (ld_mask_select),
    .ld_ew        (ld_mask_ew),
    .ld_active    (ld_active),
    .ffr_update   (ffr_update),
    .ffr_keep     (ffr_keep),
    .len          (len),
    .ffr          (ffr)
  );

  // load control
  logic [VBYTES-1:0] fault_bits;
  logic              ldw_valid;
  logic [4:0]        ldw_vd;
  logic [VBYTES-1:0] ldw_we;
  logic [VBYTES-1:0] ldw_sel;
  logic              ld_done;
  logic              ld_fault_event;
  logic              ld_drop;

  vxu_load_ctrl u_load_ctrl (
    .clk              (clk),
    .rst_sync_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .lane_en          (lane_en),
    .push             (ld_push),
    .push_tag         (ld_push_tag),
    .push_vd          (ld_push_vd),
    .push_ldff        (ld_push_ldff),
    .push_zero        (ld_push_zero),
    .push_nowrite     (ld_push_nowrite),
    .push_ew          (ld_push_ew),
    .push_active_next (ld_active),
    .ld_valid         (ld_valid),
    .ld_tag           (ld_tag),
    .fault_bits       (fault_bits),
    .ldw_valid        (ldw_valid),
    .ldw_vd           (ldw_vd),
    .ldw_we           (ldw_we),
    .ldw_sel          (ldw_sel),
    .ffr_update       (ffr_update),
    .ffr_keep         (ffr_keep),
    .release_valid    (ld_release),
    .release_vd       (ld_release_vd),
    .event_done       (ld_done),
    .event_fault      (ld_fault_event),
    .event_drop       (ld_drop),
    .occupancy        (ldq_occupancy),
    .full             (ldq_full),
    .empty            (ldq_empty),
    .ldff_pending     (ldff_pending),
    .busy             (ld_busy)
  );

  // compact and splice network
  logic [LANES-1:0]       net_select;
  logic [LANES-1:0]       net_inside;
  logic [LANES-1:0][31:0] gather_data;
  logic                   scat_valid;
  logic [4:0]             scat_vd;
  logic [LANES-1:0]       scat_we;
  logic [LANES-1:0][31:0] scat_data;

  for (genvar i = 0; i < LANES; i++) begin : gen_word
    assign net_select[i] = mask_alu[4*i];
    assign net_inside[i] = mask_len[4*i];
  end

  vxu_network u_network (
    .clk         (clk),
    .rst_sync_n  (core_rst_sync_n),
    .scan_en     (scan_en),
    .lane_en     (lane_en),
    .e_net       (e_net),
    .e_splice    (e_splice),
    .e_vd        (e_vd),
    .e_zero      (e_zero),
    .e_nowrite   (e_nowrite),
    .e_select    (net_select),
    .e_inside    (net_inside),
    .gather_data (gather_data),
    .scat_valid  (scat_valid),
    .scat_vd     (scat_vd),
    .scat_we     (scat_we),
    .scat_data   (scat_data),
    .busy        (net_busy),
    .done        (net_done),
    .done_vd     (net_done_vd)
  );

  // status return
  logic        sts_valid_q;
  logic [15:0] sts_data_q;

  vxu_status u_status (
    .clk           (clk),
    .rst_sync_n    (core_rst_sync_n),
    .pcnt_valid    (w_pcnt),
    .pcnt_count    (pcnt_count),
    .ld_issued     (ld_push),
    .ld_issued_tag (ld_push_tag),
    .ld_done       (ld_done),
    .ld_fault      (ld_fault_event),
    .ld_drop       (ld_drop),
    .sts_valid_q   (sts_valid_q),
    .sts_data      (sts_data_q)
  );

  // core-domain registers
  logic             quiet;
  logic             idle;
  logic             access;
  logic             access_write;
  logic [2:0]       access_index;
  logic [LANES-1:0] access_wdata;
  logic [31:0]      access_rdata;

  assign quiet = !pipe_busy && !net_busy && !net_done && ldq_empty && !ld_busy;
  assign idle = quiet && !head_valid;

  vxu_core_regs u_core_regs (
    .clk          (clk),
    .rst_sync_n   (core_rst_sync_n),
    .access       (access),
    .access_write (access_write),
    .access_index (access_index),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .quiet        (quiet),
    .idle         (idle),
    .occupancy    (ldq_occupancy),
    .drop         (ld_drop),
    .len          (len),
    .ffr          (ffr),
    .lane_en      (lane_en),
    .lane_en_next (lane_en_next),
    .lane_pending (lane_pending)
  );

  // clock-domain crossing
  logic             core_start;
  logic             core_write;
  logic [2:0]       core_index;
  logic [LANES-1:0] core_wdata;
  logic             core_ready;
  logic             core_complete;
  logic [31:0]      core_result;
  logic             core_error;

  vxu_cdc_handshake u_handshake (
    .fclk         (fclk),
    .frst_n       (frst_n),
    .frst_sync_n  (fabric_rst_sync_n),
    .start        (core_start),
    .start_write  (core_write),
    .start_index  (core_index),
    .start_wdata  (core_wdata),
    .ready        (core_ready),
    .complete     (core_complete),
    .result       (core_result),
    .result_error (core_error),
    .clk          (clk),
    .rst_sync_n   (core_rst_sync_n),
    .access       (access),
    .access_write (access_write),
    .access_index (access_index),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  // ahb-lite slave
  logic hreadyout_q;

  vxu_ahb u_ahb (
    .fclk          (fclk),
    .frst_sync_n   (fabric_rst_sync_n),
    .hsel          (hsel),
    .haddr         (haddr[7:0]),
    .htrans_active (htrans[1]),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout_q   (hreadyout_q),
    .hresp         (hresp),
    .core_ready    (core_ready),
    .core_complete (core_complete),
    .core_result   (core_result),
    .core_error    (core_error),
    .core_start    (core_start),
    .core_write    (core_write),
    .core_index    (core_index),
    .core_wdata    (core_wdata)
  );

  // tile resets, one flop beside each tile
  // The flops hold the reset active high, and keep stops synthesis from merging them with each
  // other or with the flops that load the synchronized reset itself.
  logic [LANES-1:0]      tile_reset;
  logic [LANES-1:0][3:0] lane_scan_out;

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    (* keep *)
    always_ff @(posedge clk) begin
      tile_reset[i] <= !core_rst_sync_n;
    end

    vxu_lane u_lane (
      .clk          (clk),
      .core_rst_n   (!tile_reset[i]),
      .lane_en      (lane_en[i]),
      .op_alu_valid (op_alu_valid),
      .op_alu_code  (op_alu_code),
      .op_alu_ew    (op_alu_ew),
      .op_alu_zero  (op_alu_zero),
      .op_alu_wen   (op_alu_wen),
      .op_alu_local (op_alu_local),
      .op_alu_vd    (op_alu_vd),
      .op_alu_vs1   (op_alu_vs1),
      .op_alu_vs2   (op_alu_vs2),
      .op_mac_valid (op_mac_valid),
      .op_mac_code  (op_mac_code),
      .op_mac_zero  (op_mac_zero),
      .op_mac_local (op_mac_local),
      .op_mac_vd    (op_mac_vd),
      .op_mac_vs1   (op_mac_vs1),
      .op_mac_vs2   (op_mac_vs2),
      .mask_alu     (mask_alu[4*i +: 4]),
      .mask_mac     (mask_mac[4*i +: 4]),
      .mask_len     (mask_len[4*i +: 4]),
      .ldw_valid    (ldw_valid),
      .ldw_vd       (ldw_vd),
      .ldw_we       (ldw_we[4*i +: 4]),
      .ldw_sel      (ldw_sel[4*i +: 4]),
      .cmp_bits     (cmp_bits[4*i +: 4]),
      .fault_bits   (fault_bits[4*i +: 4]),
      .gather_data  (gather_data[i]),
      .scat_valid   (scat_valid),
      .scat_vd      (scat_vd),
      .scat_we      ({4{scat_we[i]}}),
      .scat_data    (scat_data[i]),
      .ld_data      (ld_data[32*i +: 32]),
      .ld_fault     (ld_fault[4*i +: 4]),
      .st_data      (st_data[32*i +: 32]),
      .st_strb      (st_strb[4*i +: 4]),
      .scan_en      (scan_en),
      .scan_in      (4'b0000),
      .scan_out     (lane_scan_out[i])
    );
  end

  // Outputs that a reset forces pass one gate with the output of their domain's reset synchronizer,
  // which falls with the reset pin and rises only once the logic behind them has left reset.
  assign iss_ready = iss_ready_q & core_rst_sync_n;
  assign sts_valid = sts_valid_q & core_rst_sync_n;
  assign sts_data = sts_data_q & {16{core_rst_sync_n}};
  assign st_valid = st_valid_q & core_rst_sync_n;
  assign hreadyout = hreadyout_q & fabric_rst_sync_n;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  logic unused_scan;
  logic unused_ahb;

  assign unused_scan = ^{scan_in, lane_scan_out};
  assign unused_ahb = ^{haddr[31:8], htrans[0], hburst, hprot, hmastlock};

endmodule
