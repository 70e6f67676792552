module vxu_core_regs
  import vxu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_sync_n,

  // register access from the fabric
  input  logic                access,
  input  logic                access_write,
  input  logic [2:0]          access_index,
  input  logic [LANES-1:0]    access_wdata,
  output logic [31:0]         access_rdata,

  // state of the unit
  input  logic                quiet,
  input  logic                idle,
  input  logic [3:0]          occupancy,
  input  logic                drop,
  input  logic [LEN_BITS-1:0] len,
  input  logic [VBYTES-1:0]   ffr,

  output logic [LANES-1:0]    lane_en,
  output logic [LANES-1:0]    lane_en_next,
  output logic                lane_pending
);

  localparam logic [2:0] REG_LANE_EN = 3'd2;
  localparam logic [2:0] REG_CTRL_STATUS = 3'd3;
  localparam logic [2:0] REG_LENGTH = 3'd4;
  localparam logic [2:0] REG_FFR_LO = 3'd5;
  localparam logic [2:0] REG_FFR_HI = 3'd6;

  logic [LANES-1:0] lane_request;
  logic [7:0]       drops;
  logic             lane_write;
  logic             apply;

  // a new lane enable waits until nothing is in flight and the load queue is empty
  assign lane_write = access && access_write && (access_index == REG_LANE_EN);
  assign apply = lane_pending && quiet && !lane_write;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lane_en <= '1;
      lane_request <= '1;
      lane_pending <= 1'b0;
    end else if (lane_write) begin
      lane_request <= access_wdata;
      lane_pending <= 1'b1;
    end else if (apply) begin
      lane_en <= lane_request;
      lane_pending <= 1'b0;
    end
  end

  // enables after the next edge, for the mask registers
  assign lane_en_next = !rst_sync_n ? '1 : (apply ? lane_request : lane_en);

  // dropped returns, saturating
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      drops <= '0;
    end else if (drop && (drops != 8'hFF)) begin
      drops <= drops + 8'd1;
    end
  end

  always_comb begin
    case (access_index)
      REG_LANE_EN: access_rdata = 32'(lane_en);
      REG_CTRL_STATUS: access_rdata = {16'd0, drops, 2'd0, occupancy, idle, lane_pending};
      REG_LENGTH: access_rdata = 32'(len);
      REG_FFR_LO: access_rdata = ffr[31:0];
      REG_FFR_HI: access_rdata = 32'(ffr[VBYTES-1:32]);
      default: access_rdata = '0;
    endcase
  end

endmodule
