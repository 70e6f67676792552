module vxu_skid (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [95:0] in_op,
  input  logic [63:0] in_scalar_a,
  input  logic [63:0] in_scalar_b,
  output logic        head_valid,
  output logic [95:0] head_op,
  output logic [63:0] head_scalar_a,
  output logic [63:0] head_scalar_b,
  input  logic        pop
);

  localparam int WIDTH = 96 + 64 + 64;

  logic             accept;
  logic             valid0;
  logic             valid1;
  logic             valid0_next;
  logic             valid1_next;
  logic             load0;
  logic             load1;
  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic             entry0_clk;
  logic             entry1_clk;

  assign accept = in_valid && in_ready;
  assign incoming = {in_scalar_b, in_scalar_a, in_op};

  // entry 0 is the head, and entry 1 waits behind it
  assign valid0_next = pop ? (valid1 || accept) : (valid0 || accept);
  assign valid1_next = pop ? (valid1 && accept) : (valid1 || (valid0 && accept));
  assign load0 = pop ? (valid1 || accept) : (!valid0 && accept);
  assign load1 = accept && (pop ? valid1 : valid0);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      valid0 <= valid0_next;
      valid1 <= valid1_next;
      in_ready <= !(valid0_next && valid1_next);
    end
  end

  // The issue decision reaches only the two clock-gate enables. Entry 0 takes entry 1
  // whenever entry 1 is full, so its data select is a register and not the pop.
  vxu_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (load0),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  vxu_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (load1),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= valid1 ? entry1 : incoming;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= incoming;
  end

  assign head_valid = valid0;
  assign {head_scalar_b, head_scalar_a, head_op} = entry0;

endmodule
