module vxu_ahb
  import vxu_pkg::*;
(
  input  logic             fclk,
  input  logic             frst_sync_n,

  // ahb-lite slave
  input  logic             hsel,
  input  logic [7:0]       haddr,
  input  logic             htrans_active,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic [31:0]      hrdata,
  output logic             hreadyout_q,
  output logic             hresp,

  // core-domain registers through the handshake
  input  logic             core_ready,
  input  logic             core_complete,
  input  logic [31:0]      core_result,
  input  logic             core_error,
  output logic             core_start,
  output logic             core_write,
  output logic [2:0]       core_index,
  output logic [LANES-1:0] core_wdata
);

  localparam logic [31:0] ID = {16'h5658, 16'(LANES)};

  typedef enum logic [1:0] {
    S_IDLE,
    S_ERROR,
    S_START,
    S_WAIT
  } state_t;

  state_t      state;
  logic [31:0] scratch;
  logic        scratch_write;
  logic        access_write;
  logic [2:0]  access_index;

  // address phase decode
  logic accept;
  logic is_id;
  logic is_scratch;
  logic is_core;
  logic bad;

  assign accept = hsel && hready && htrans_active && hreadyout_q;
  assign is_id = (haddr == 8'h00);
  assign is_scratch = (haddr == 8'h04);
  assign is_core = (haddr[1:0] == 2'b00) && (haddr >= 8'h08) && (haddr <= 8'h18);
  assign bad = (hsize != 3'b010) || !(is_id || is_scratch || is_core);

  // handshake requests
  // Whether a core-domain access is performed is decided in the core domain alone, and comes back
  // with the acknowledge as core_error.
  assign core_start = (state == S_START) && core_ready;
  assign core_write = access_write;
  assign core_index = access_index;
  assign core_wdata = hwdata[LANES-1:0];

  always_ff @(posedge fclk) begin
    if (accept && is_core) begin
      access_write <= hwrite;
      access_index <= haddr[4:2];
    end
  end

  always_ff @(posedge fclk) begin
    if (!frst_sync_n) begin
      state <= S_IDLE;
      hreadyout_q <= 1'b0;
      hresp <= 1'b0;
      hrdata <= '0;
      scratch <= '0;
      scratch_write <= 1'b0;
    end else begin
      // data phase of a scratch write
      if (scratch_write && hready) begin
        scratch <= hwdata;
        scratch_write <= 1'b0;
      end

      case (state)
        S_IDLE: begin
          hreadyout_q <= 1'b1;
          hresp <= 1'b0;
          if (accept && bad) begin
            state <= S_ERROR;
            hreadyout_q <= 1'b0;
            hresp <= 1'b1;
          end else if (accept && is_core) begin
            state <= S_START;
            hreadyout_q <= 1'b0;
          end else if (accept && hwrite) begin
            scratch_write <= is_scratch;
          end else if (accept) begin
            hrdata <= is_id ? ID : (scratch_write ? hwdata : scratch);
          end
        end

        // second cycle of the two-cycle error response
        S_ERROR: begin
          state <= S_IDLE;
          hreadyout_q <= 1'b1;
          hresp <= 1'b1;
        end

        S_START: begin
          if (core_ready) begin
            state <= S_WAIT;
          end
        end

        // first cycle of the error response when the core was in reset at the access
        S_WAIT: begin
          if (core_complete && core_error) begin
            state <= S_ERROR;
            hresp <= 1'b1;
          end else if (core_complete) begin
            state <= S_IDLE;
            hreadyout_q <= 1'b1;
            if (!access_write) begin
              hrdata <= core_result;
            end
          end
        end
      endcase
    end
  end

endmodule
