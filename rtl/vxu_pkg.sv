package vxu_pkg;

  // unit size
  localparam int LANES = 16;
  localparam int VLEN = 32 * LANES;
  localparam int VBYTES = VLEN / 8;
  localparam int LEN_BITS = $clog2(VBYTES + 1);
  localparam int LDQ_DEPTH = 8;
  localparam int SCAN_CHAINS = LANES + 1;

  // alu slot fields
  localparam int ALU_VALID = 0;
  localparam int ALU_OP_LO = 1;
  localparam int ALU_EW_LO = 7;
  localparam int ALU_ZERO = 9;
  localparam int ALU_PRED = 10;
  localparam int ALU_PG_LO = 11;
  localparam int ALU_VD_LO = 15;
  localparam int ALU_VS1_LO = 20;
  localparam int ALU_VS2_LO = 25;
  localparam int ALU_PD_LO = 30;
  localparam int ALU_TAG_LO = 34;

  // mac slot fields, relative to bit 48
  localparam int MAC_BASE = 48;
  localparam int MAC_VALID = 0;
  localparam int MAC_OP_LO = 1;
  localparam int MAC_ZERO = 3;
  localparam int MAC_PRED = 4;
  localparam int MAC_PG_LO = 5;
  localparam int MAC_VD_LO = 9;
  localparam int MAC_VS1_LO = 14;
  localparam int MAC_VS2_LO = 19;

  // element widths
  localparam logic [1:0] EW_BYTE = 2'd0;
  localparam logic [1:0] EW_HALF = 2'd1;
  localparam logic [1:0] EW_WORD = 2'd2;

  // alu operation codes
  localparam logic [5:0] OP_ADD = 6'h00;
  localparam logic [5:0] OP_SUB = 6'h01;
  localparam logic [5:0] OP_SADD = 6'h02;
  localparam logic [5:0] OP_UADD = 6'h03;
  localparam logic [5:0] OP_SSUB = 6'h04;
  localparam logic [5:0] OP_USUB = 6'h05;
  localparam logic [5:0] OP_MIN = 6'h06;
  localparam logic [5:0] OP_MINU = 6'h07;
  localparam logic [5:0] OP_MAX = 6'h08;
  localparam logic [5:0] OP_MAXU = 6'h09;
  localparam logic [5:0] OP_AND = 6'h0A;
  localparam logic [5:0] OP_OR = 6'h0B;
  localparam logic [5:0] OP_XOR = 6'h0C;
  localparam logic [5:0] OP_SLL = 6'h0D;
  localparam logic [5:0] OP_SRL = 6'h0E;
  localparam logic [5:0] OP_SRA = 6'h0F;
  localparam logic [5:0] OP_CMPEQ = 6'h10;
  localparam logic [5:0] OP_CMPNE = 6'h11;
  localparam logic [5:0] OP_CMPLT = 6'h12;
  localparam logic [5:0] OP_CMPLTU = 6'h13;
  localparam logic [5:0] OP_CMPLE = 6'h14;
  localparam logic [5:0] OP_CMPLEU = 6'h15;
  localparam logic [5:0] OP_LD = 6'h20;
  localparam logic [5:0] OP_LDFF = 6'h21;
  localparam logic [5:0] OP_ST = 6'h22;
  localparam logic [5:0] OP_SETLEN = 6'h23;
  localparam logic [5:0] OP_WHILELT = 6'h24;
  localparam logic [5:0] OP_PCNT = 6'h25;
  localparam logic [5:0] OP_COMPACT = 6'h26;
  localparam logic [5:0] OP_SPLICE = 6'h27;
  localparam logic [5:0] OP_RDFFR = 6'h28;
  localparam logic [5:0] OP_SETFFR = 6'h29;

  // mac operation codes
  localparam logic [1:0] MOP_SDOT = 2'd0;
  localparam logic [1:0] MOP_UDOT = 2'd1;
  localparam logic [1:0] MOP_MLA16 = 2'd2;

endpackage
