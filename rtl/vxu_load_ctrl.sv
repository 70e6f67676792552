module vxu_load_ctrl
  import vxu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              scan_en,
  input  logic [LANES-1:0]  lane_en,

  // issue
  input  logic              push,
  input  logic [3:0]        push_tag,
  input  logic [4:0]        push_vd,
  input  logic              push_ldff,
  input  logic              push_zero,
  input  logic              push_nowrite,
  input  logic [1:0]        push_ew,
  input  logic [VBYTES-1:0] push_active_next,

  // return
  input  logic              ld_valid,
  input  logic [3:0]        ld_tag,
  input  logic [VBYTES-1:0] fault_bits,

  // load write controls to the tiles
  output logic              ldw_valid,
  output logic [4:0]        ldw_vd,
  output logic [VBYTES-1:0] ldw_we,
  output logic [VBYTES-1:0] ldw_sel,

  // completion, taken at the next edge
  output logic              ffr_update,
  output logic [VBYTES-1:0] ffr_keep,
  output logic              release_valid,
  output logic [4:0]        release_vd,
  output logic              event_done,
  output logic              event_fault,
  output logic              event_drop,

  output logic [3:0]        occupancy,
  output logic              full,
  output logic              empty,
  output logic              ldff_pending,
  output logic              busy
);

  localparam int PTR_BITS = $clog2(LDQ_DEPTH);

  typedef struct packed {
    logic [3:0] tag;
    logic [4:0] vd;
    logic       ldff;
    logic       zero;
    logic       nowrite;
    logic [1:0] ew;
  } entry_t;

  entry_t               entry [LDQ_DEPTH];
  logic [VBYTES-1:0]    entry_active [LDQ_DEPTH];
  logic [LDQ_DEPTH-1:0] entry_ldff;
  logic [PTR_BITS-1:0]  tail;
  logic [3:0]           count;
  logic                 pop;
  logic [LDQ_DEPTH-1:0] l1_slot;
  logic                 pushed;
  logic [PTR_BITS-1:0]  pushed_slot;

  // queue entries, with the active bytes written a cycle after the rest
  entry_t push_entry;

  assign push_entry.tag = push_tag;
  assign push_entry.vd = push_vd;
  assign push_entry.ldff = push_ldff;
  assign push_entry.zero = push_zero;
  assign push_entry.nowrite = push_nowrite;
  assign push_entry.ew = push_ew;

  for (genvar i = 0; i < LDQ_DEPTH; i++) begin : gen_entry
    logic              write;
    logic              write_active;
    logic              entry_clk;
    logic              active_clk;
    entry_t            stored;
    logic [VBYTES-1:0] stored_active;

    assign write = push && (tail == PTR_BITS'(i));
    assign write_active = pushed && (pushed_slot == PTR_BITS'(i));

    vxu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    vxu_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (write_active),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_entry;
    end

    always_ff @(posedge active_clk) begin
      stored_active <= push_active_next;
    end

    assign entry[i] = stored;
    assign entry_active[i] = stored_active;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        entry_ldff[i] <= 1'b0;
      end else if (write) begin
        entry_ldff[i] <= push_ldff;
      end else if (pop && l1_slot[i]) begin
        entry_ldff[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tail <= '0;
      count <= '0;
      pushed <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      count <= count + {3'b000, push} - {3'b000, pop};
      pushed <= push;
    end
  end

  always_ff @(posedge clk) begin
    pushed_slot <= tail;
  end

  assign occupancy = count;
  assign full = (count == 4'(LDQ_DEPTH));
  assign empty = (count == 4'd0);
  assign ldff_pending = |entry_ldff;

  // L0: return sampled from the fourth edge after reset, a cycle behind the rest of the unit
  logic       started;
  logic       l0_valid;
  logic [3:0] l0_tag;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      started <= 1'b0;
      l0_valid <= 1'b0;
    end else begin
      started <= 1'b1;
      l0_valid <= started && ld_valid;
    end
  end

  always_ff @(posedge clk) begin
    l0_tag <= ld_tag;
  end

  function automatic logic [VBYTES-1:0] start_bytes(input logic [1:0] width);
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

  // L1: tag check against the oldest entry that no earlier return has taken. A one-hot
  // pointer to that entry and a count of untaken entries advance at each match, so the
  // check needs no arithmetic on the queue pointers. The entry and its first active
  // element are copied beside the fault flags, and L2 reads registers only.
  logic                 l1_valid;
  logic                 l1_match;
  logic [VBYTES-1:0]    l1_fault;
  logic [4:0]           l1_vd;
  logic                 l1_ldff;
  logic                 l1_zero;
  logic                 l1_nowrite;
  logic [1:0]           l1_ew;
  logic [VBYTES-1:0]    l1_active;
  logic [VBYTES-1:0]    l1_first;
  logic [LDQ_DEPTH-1:0] claim;
  logic [3:0]           untaken;
  entry_t               candidate;
  logic [VBYTES-1:0]    candidate_active;
  logic [VBYTES-1:0]    candidate_start;
  logic [VBYTES-1:0]    candidate_seen;
  logic                 l0_match;

  always_comb begin
    candidate = '0;
    candidate_active = '0;
    for (int i = 0; i < LDQ_DEPTH; i++) begin
      candidate = candidate | ({$bits(entry_t){claim[i]}} & entry[i]);
      candidate_active = candidate_active | ({VBYTES{claim[i]}} & entry_active[i]);
    end
  end

  assign l0_match = l0_valid && (untaken != 4'd0) && (candidate.tag == l0_tag);
  assign candidate_start = candidate_active & start_bytes(candidate.ew);

  always_comb begin
    candidate_seen = candidate_start;
    for (int d = 0; d < $clog2(VBYTES); d++) begin
      candidate_seen = candidate_seen | (candidate_seen << (1 << d));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      claim <= LDQ_DEPTH'(1);
      untaken <= '0;
    end else begin
      if (l0_match) begin
        claim <= {claim[LDQ_DEPTH-2:0], claim[LDQ_DEPTH-1]};
      end
      untaken <= untaken + {3'b000, push} - {3'b000, l0_match};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      l1_valid <= 1'b0;
      l1_match <= 1'b0;
    end else begin
      l1_valid <= l0_valid;
      l1_match <= l0_match;
    end
  end

  // bytes of the first active element
  logic [VBYTES-1:0] first_start;
  logic [VBYTES-1:0] first_bytes;

  assign first_start = candidate_start & ~(candidate_seen << 1);

  always_comb begin
    for (int b = 0; b < VBYTES; b++) begin
      case (candidate.ew)
        EW_BYTE: first_bytes[b] = first_start[b];
        EW_HALF: first_bytes[b] = first_start[b - b % 2];
        default: first_bytes[b] = first_start[b - b % 4];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    l1_fault <= fault_bits;
    l1_vd <= candidate.vd;
    l1_ldff <= candidate.ldff;
    l1_zero <= candidate.zero;
    l1_nowrite <= candidate.nowrite;
    l1_ew <= candidate.ew;
    l1_active <= candidate_active;
    l1_first <= first_bytes;
    l1_slot <= claim;
  end

  // L2: first faulting active element. Every byte of an active element is active, so the
  // fault decision needs no element boundaries. The write mask rounds up to the element end.
  logic [VBYTES-1:0] active_fault;
  logic [VBYTES-1:0] fault_at_or_below;
  logic [VBYTES-1:0] below_fault;
  logic              any_fault;
  logic              first_active_fault;
  logic              fault;
  logic [VBYTES-1:0] take;
  logic [VBYTES-1:0] lane_bytes;

  assign active_fault = l1_active & l1_fault;
  assign any_fault = |active_fault;
  assign first_active_fault = |(l1_first & l1_fault);
  assign fault = l1_ldff ? first_active_fault : any_fault;

  always_comb begin
    fault_at_or_below = active_fault;
    for (int d = 0; d < $clog2(VBYTES); d++) begin
      fault_at_or_below = fault_at_or_below | (fault_at_or_below << (1 << d));
    end
  end

  always_comb begin
    for (int b = 0; b < VBYTES; b++) begin
      lane_bytes[b] = lane_en[b / 4];
      case (l1_ew)
        EW_BYTE: below_fault[b] = !fault_at_or_below[b];
        EW_HALF: below_fault[b] = !fault_at_or_below[b | 1];
        default: below_fault[b] = !fault_at_or_below[b | 3];
      endcase
    end
  end

  assign take = l1_active & below_fault;

  assign pop = l1_match;
  assign ffr_update = l1_match && l1_ldff && any_fault && !first_active_fault;
  assign ffr_keep = below_fault;
  assign release_valid = l1_match;
  assign release_vd = l1_vd;
  assign event_done = l1_match && !fault;
  assign event_fault = l1_match && fault;
  assign event_drop = l1_valid && !l1_match;

  // load write controls
  logic l3_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ldw_valid <= 1'b0;
      l3_valid <= 1'b0;
    end else begin
      ldw_valid <= l1_match && !fault && !l1_nowrite;
      l3_valid <= ldw_valid;
    end
  end

  always_ff @(posedge clk) begin
    ldw_vd <= l1_vd;
    ldw_sel <= take;
    ldw_we <= lane_bytes & (take | {VBYTES{l1_zero}});
  end

  assign busy = ldw_valid || l3_valid;

endmodule
