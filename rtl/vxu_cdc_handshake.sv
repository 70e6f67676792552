module vxu_cdc_handshake
  import vxu_pkg::*;
(
  // fabric side
  input  logic             fclk,
  input  logic             frst_n,
  input  logic             frst_sync_n,
  input  logic             start,
  input  logic             start_write,
  input  logic [2:0]       start_index,
  input  logic [LANES-1:0] start_wdata,
  output logic             ready,
  output logic             complete,
  output logic [31:0]      result,
  output logic             result_error,

  // core side
  input  logic             clk,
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
  logic take;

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
    end else if (complete) begin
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

  // core side
  // Neither the request synchronizer nor the acknowledge is reset by the core reset: the acknowledge
  // follows the synchronized request in reset too, so a core reset never cuts a handshake, and the
  // core decides once for each request, at the edge at which it first sees it, whether the access is
  // performed. After a core reset the core never takes again a request that it saw before it.
  vxu_sync_free u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  // A request seen while the core is in reset is not performed: result_error, loaded beside the read
  // data, tells the fabric side to answer ERROR.
  assign take = request_sync && !acknowledge;
  assign access = take && rst_sync_n;
  assign access_write = held_write;
  assign access_index = held_index;
  assign access_wdata = held_wdata;

  always_ff @(posedge clk) begin
    if (take) begin
      result <= access_rdata;
      result_error <= !rst_sync_n;
    end
  end

endmodule
