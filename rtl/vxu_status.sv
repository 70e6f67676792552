module vxu_status
  import vxu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                pcnt_valid,
  input  logic [LEN_BITS-1:0] pcnt_count,
  input  logic                ld_issued,
  input  logic [3:0]          ld_issued_tag,
  input  logic                ld_done,
  input  logic                ld_fault,
  input  logic                ld_drop,
  output logic                sts_valid_q,
  output logic [15:0]         sts_data
);

  logic [15:0] events;

  assign events[6:0] = pcnt_valid ? 7'(pcnt_count) : 7'd0;
  assign events[7] = pcnt_valid;
  assign events[8] = ld_issued;
  assign events[12:9] = ld_issued ? ld_issued_tag : 4'd0;
  assign events[13] = ld_done;
  assign events[14] = ld_fault;
  assign events[15] = ld_drop;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sts_valid_q <= 1'b0;
      sts_data <= '0;
    end else begin
      sts_valid_q <= pcnt_valid || ld_issued || ld_done || ld_fault || ld_drop;
      sts_data <= events;
    end
  end

endmodule
