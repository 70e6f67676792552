module vxu_lane_mask
  import vxu_pkg::*;
(
  input  logic [3:0] governing,
  input  logic       use_compare,
  input  logic [3:0] compare,
  input  logic [3:0] length,
  input  logic [1:0] ew,
  output logic [3:0] active
);

  logic [3:0] raw;

  // a predicate that the previous pair is still writing comes from this tile
  assign raw = use_compare ? (compare & length) : governing;

  // every byte takes the bit of its element's lowest byte
  always_comb begin
    case (ew)
      EW_BYTE: active = raw;
      EW_HALF: active = {raw[2], raw[2], raw[0], raw[0]};
      default: active = {4{raw[0]}};
    endcase
  end

endmodule
