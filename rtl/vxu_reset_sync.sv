module vxu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic release_n;

  vxu_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (release_n)
  );

  // scan tests drive the reset straight from the pin
  assign rst_sync_n = scan_mode ? rst_n : release_n;

endmodule
