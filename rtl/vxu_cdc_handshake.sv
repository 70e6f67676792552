module vxu_cdc_handshake
  import vxu_pkg::*;
(
  // fabric side
  input  logic             fclk,
  input  logic             frst_n,
  input  logic             frst_sync_n,
  input  logic             start,
  input  logic             abort,
  input  logic             start_write,
  input  logic [2:0]       start_index,
  input  logic [LANES-1:0] start_wdata,
  output logic             ready,
  output logic             complete,
  output logic [31:0]      result,
  output logic             core_up_sync,

  // core side
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_sync_n,
  output logic             access,
  output logic             access_write,
  output logic [2:0]       access_index,
  output logic [LANES-1:0] access_wdata,
  input  logic [31:0]      access_rdata
);

  logic request;
  logic acknowledge;
  logic request_sync;
  logic acknowledge_sync;
  logic core_up;

  // held request, without reset, so a fabric reset can never change a write the core is taking
  logic             held_write;
  logic [2:0]       held_index;
  logic [LANES-1:0] held_wdata;

  always_ff @(posedge fclk) begin
    if (start) begin
      held_write <= start_write;
      held_index <= start_index;
      held_wdata <= start_wdata;
    end
  end

  always_ff @(posedge fclk) begin
    if (!frst_sync_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (complete || abort) begin
      request <= 1'b0;
    end
  end

  // The acknowledge synchronizer resets to 1, so after a fabric reset no transfer
  // starts until the core's acknowledge has been seen low.
  vxu_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (fclk),
    .rst_n (frst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign ready = !request && !acknowledge_sync;
  assign complete = request && acknowledge_sync;

  vxu_sync u_core_up_sync (
    .clk   (fclk),
    .rst_n (frst_n),
    .d     (core_up),
    .q     (core_up_sync)
  );

  // core side
  vxu_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      acknowledge <= 1'b0;
      core_up <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      core_up <= 1'b1;
    end
  end

  assign access = request_sync && !acknowledge;
  assign access_write = held_write;
  assign access_index = held_index;
  assign access_wdata = held_wdata;

  always_ff @(posedge clk) begin
    if (access) begin
      result <= access_rdata;
    end
  end

endmodule
