module vxu_sync_free (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage;

  // Two-stage synchronizer without a reset, for a crossing that a reset of the receiving domain must
  // not cut; its flops take no scan, like those of vxu_sync.
  always_ff @(posedge clk) begin
    stage <= d;
    q <= stage;
  end

endmodule
