module vxu_pred
  import vxu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                scan_en,
  input  logic [LANES-1:0]    lane_en_next,

  // register read stage
  input  logic                r_alu_pred,
  input  logic [15:0]         r_alu_select,
  input  logic                r_alu_bypass,
  input  logic                r_mac_pred,
  input  logic [15:0]         r_mac_select,
  input  logic                r_mac_bypass,

  // execute stage
  input  logic                e_pwrite,
  input  logic                e_whilelt,
  input  logic [1:0]          e_ew,
  input  logic [LEN_BITS-1:0] e_value,
  input  logic                e_setffr,
  input  logic                e_setlen,
  output logic [VBYTES-1:0]   mask_alu,
  output logic [VBYTES-1:0]   mask_mac,
  output logic [VBYTES-1:0]   mask_len,

  // write stage
  input  logic                w_pwrite,
  input  logic                w_cmp,
  input  logic [3:0]          w_pd,
  input  logic [1:0]          w_ew,
  input  logic                w_local,
  input  logic [VBYTES-1:0]   cmp_bits,
  output logic [LEN_BITS-1:0] pcnt_count,

  // loads
  input  logic                ld_pred,
  input  logic [15:0]         ld_select,
  input  logic [1:0]          ld_ew,
  output logic [VBYTES-1:0]   ld_active,
  input  logic                ffr_update,
  input  logic [VBYTES-1:0]   ffr_keep,

  output logic [LEN_BITS-1:0] len,
  output logic [VBYTES-1:0]   ffr
);

  function automatic logic [VBYTES-1:0] lowest_bytes(input logic [1:0] width);
    logic [VBYTES-1:0] bytes;
    for (int b = 0; b < VBYTES; b++) begin
      case (width)
        EW_BYTE: bytes[b] = 1'b1;
        EW_HALF: bytes[b] = (b % 2 == 0);
        default: bytes[b] = (b % 4 == 0);
      endcase
    end
    return bytes;
  endfunction

  function automatic logic [VBYTES-1:0] expand(input logic [VBYTES-1:0] governing, input logic [1:0] width);
    logic [VBYTES-1:0] bytes;
    for (int b = 0; b < VBYTES; b++) begin
      case (width)
        EW_BYTE: bytes[b] = governing[b];
        EW_HALF: bytes[b] = governing[b - b % 2];
        default: bytes[b] = governing[b - b % 4];
      endcase
    end
    return bytes;
  endfunction

  logic [VBYTES-1:0] pred_q [16];

  function automatic logic [VBYTES-1:0] pick(input logic [15:0] select);
    logic [VBYTES-1:0] value;
    value = '0;
    for (int p = 0; p < 16; p++) begin
      value = value | (pred_q[p] & {VBYTES{select[p]}});
    end
    return value;
  endfunction

  // length and lane bits, registered from their values after the next edge
  logic [LEN_BITS-1:0] len_next;
  logic [VBYTES-1:0]   len_lane_next;
  logic [VBYTES-1:0]   len_lane;

  assign len_next = !rst_sync_n ? LEN_BITS'(VBYTES) : (e_setlen ? e_value : len);

  always_comb begin
    for (int b = 0; b < VBYTES; b++) begin
      len_lane_next[b] = (LEN_BITS'(b) < len_next) && lane_en_next[b / 4];
    end
  end

  always_ff @(posedge clk) begin
    len_lane <= len_lane_next;
  end

  // whilelt and rdffr results, written at the end of W
  logic [LEN_BITS+1:0] while_limit;
  logic [VBYTES-1:0]   while_bits;
  logic [VBYTES-1:0]   early_value;
  logic                early_clk;
  logic [VBYTES-1:0]   early_data;

  assign while_limit = (LEN_BITS+2)'(e_value) << e_ew;

  always_comb begin
    for (int b = 0; b < VBYTES; b++) begin
      while_bits[b] = ((LEN_BITS+2)'(b) < while_limit);
    end
  end

  vxu_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (e_pwrite),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  assign early_value = e_whilelt ? (while_bits & len_lane & lowest_bytes(e_ew)) : ffr;

  always_ff @(posedge early_clk) begin
    early_data <= early_value;
  end

  // load active bytes, in the cycle after issue
  logic [VBYTES-1:0] ld_governing;

  assign ld_governing = (ld_pred ? pick(ld_select) : '1) & len_lane;
  assign ld_active = expand(ld_governing, ld_ew);

  // active elements in W, for the compare result and the count
  logic [VBYTES-1:0] governing_w;
  logic [VBYTES-1:0] cmp_last;
  logic [VBYTES-1:0] element_w;
  logic [VBYTES-1:0] cmp_data;

  always_ff @(posedge clk) begin
    governing_w <= mask_alu;
  end

  // A predicate that the previous compare wrote at the start of W is not in governing_w,
  // which was read in E, so that case takes the written value kept in cmp_last.
  assign element_w = (w_local ? (cmp_last & len_lane) : governing_w) & lowest_bytes(w_ew);
  assign cmp_data = cmp_bits & element_w;

  always_ff @(posedge clk) begin
    if (w_cmp) begin
      cmp_last <= cmp_data;
    end
  end

  // predicate count
  logic [LEN_BITS-1:0] count_tree [1:2*VBYTES-1];

  always_comb begin
    for (int b = 0; b < VBYTES; b++) begin
      count_tree[VBYTES + b] = LEN_BITS'(element_w[b]);
    end
    for (int n = VBYTES - 1; n > 0; n--) begin
      count_tree[n] = count_tree[2*n] + count_tree[2*n + 1];
    end
  end

  assign pcnt_count = count_tree[1];

  // predicate writes at the end of W, reset aside
  logic [15:0]       result_write;
  logic [VBYTES-1:0] result_data;

  assign result_data = w_pwrite ? early_data : cmp_data;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      result_write[p] = (w_pwrite || w_cmp) && (w_pd == 4'(p));
    end
  end

  // mask stage
  // The masks are formed in R from the predicates, length and lane enables as they will stand
  // after the next edge, so that E drives the tiles from registers. A compare that writes the
  // governing predicate at that edge is taken from cmp_last in E instead, because its bits reach
  // the top late from the tiles.
  function automatic logic [VBYTES-1:0] governing_next(input logic pred, input logic [15:0] select,
                                                       input logic bypass);
    logic              written;
    logic [VBYTES-1:0] governing;
    written = |(select & result_write);
    governing = ({VBYTES{rst_sync_n}} & (pick(select & ~result_write) | ({VBYTES{written && w_pwrite}} & early_data)))
                | ({VBYTES{bypass}} & early_value);
    return (pred ? governing : '1) & len_lane_next;
  endfunction

  function automatic logic [VBYTES-1:0] compare_next(input logic pred, input logic [15:0] select);
    logic written;
    written = |(select & result_write);
    return {VBYTES{pred && rst_sync_n && written && !w_pwrite}} & element_w & len_lane_next;
  endfunction

  logic [VBYTES-1:0] governing_alu;
  logic [VBYTES-1:0] governing_mac;
  logic [VBYTES-1:0] compare_alu;
  logic [VBYTES-1:0] compare_mac;

  always_ff @(posedge clk) begin
    governing_alu <= governing_next(r_alu_pred, r_alu_select, r_alu_bypass);
    governing_mac <= governing_next(r_mac_pred, r_mac_select, r_mac_bypass);
    compare_alu <= compare_next(r_alu_pred, r_alu_select);
    compare_mac <= compare_next(r_mac_pred, r_mac_select);
  end

  assign mask_alu = governing_alu | (compare_alu & cmp_last);
  assign mask_mac = governing_mac | (compare_mac & cmp_last);
  assign mask_len = len_lane;

  // predicate registers, one clock gate each and a single write port in W
  logic [VBYTES-1:0] write_data;

  assign write_data = {VBYTES{rst_sync_n}} & result_data;

  for (genvar p = 0; p < 16; p++) begin : gen_pred
    logic write;
    logic pred_clk;
    logic [VBYTES-1:0] value;

    assign write = !rst_sync_n || result_write[p];

    vxu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (pred_clk)
    );

    always_ff @(posedge pred_clk) begin
      value <= write_data;
    end

    assign pred_q[p] = value;
  end

  // first-fault register
  logic ffr_set;
  logic ffr_write;
  logic ffr_clk;

  assign ffr_set = !rst_sync_n || e_setffr;
  assign ffr_write = ffr_set || ffr_update;

  vxu_clock_gate u_ffr_gate (
    .clk         (clk),
    .enable      (ffr_write),
    .test_enable (scan_en),
    .gated_clk   (ffr_clk)
  );

  always_ff @(posedge ffr_clk) begin
    ffr <= ffr_set ? '1 : (ffr & ffr_keep);
  end

  // effective length
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      len <= LEN_BITS'(VBYTES);
    end else if (e_setlen) begin
      len <= e_value;
    end
  end

endmodule
