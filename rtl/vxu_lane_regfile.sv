module vxu_lane_regfile (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [3:0]       alu_we,
  input  logic [4:0]       alu_vd,
  input  logic [31:0]      alu_data,
  input  logic [3:0]       mac_we,
  input  logic [4:0]       mac_vd,
  input  logic [31:0]      mac_data,
  input  logic [3:0]       load_we,
  input  logic [4:0]       load_vd,
  input  logic [31:0]      load_data,
  input  logic [4:0][4:0]  read_addr,
  output logic [4:0][31:0] read_data
);

  logic [31:0][31:0] registers;

  // storage, one clock gate per byte
  for (genvar r = 0; r < 32; r++) begin : g_register
    logic alu_hit;
    logic mac_hit;
    logic load_hit;

    assign alu_hit = (alu_vd == 5'(r));
    assign mac_hit = (mac_vd == 5'(r));
    assign load_hit = (load_vd == 5'(r));

    for (genvar k = 0; k < 4; k++) begin : g_byte
      logic       alu_write;
      logic       mac_write;
      logic       load_write;
      logic       byte_clk;
      logic [7:0] value;

      assign alu_write = alu_hit & alu_we[k];
      assign mac_write = mac_hit & mac_we[k];
      assign load_write = load_hit & load_we[k];

      vxu_clock_gate u_gate (
        .clk         (clk),
        .enable      (alu_write | mac_write | load_write),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      // the gate opens only on a write, so no hold path is needed
      always_ff @(posedge byte_clk) begin
        if (alu_write) begin
          value <= alu_data[8*k +: 8];
        end else if (mac_write) begin
          value <= mac_data[8*k +: 8];
        end else begin
          value <= load_data[8*k +: 8];
        end
      end

      assign registers[r][8*k +: 8] = value;
    end
  end

  // read ports with write-through
  for (genvar p = 0; p < 5; p++) begin : g_read
    logic [4:0]  address;
    logic [31:0] stored;
    logic [31:0] word;

    assign address = read_addr[p];
    assign stored = registers[address];

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        if (alu_we[k] && (alu_vd == address)) begin
          word[8*k +: 8] = alu_data[8*k +: 8];
        end else if (mac_we[k] && (mac_vd == address)) begin
          word[8*k +: 8] = mac_data[8*k +: 8];
        end else if (load_we[k] && (load_vd == address)) begin
          word[8*k +: 8] = load_data[8*k +: 8];
        end else begin
          word[8*k +: 8] = stored[8*k +: 8];
        end
      end
    end

    assign read_data[p] = word;
  end

endmodule
