package vxu_model_pkg;

  // sizes
  localparam int LANES = vxu_pkg::LANES;
  localparam int VLEN = 32 * LANES;
  localparam int VBYTES = 4 * LANES;
  localparam int VREGS = 32;
  localparam int PREGS = 16;

  typedef logic [VLEN-1:0] vector_t;
  typedef logic [VBYTES-1:0] bytes_t;
  typedef logic [LANES-1:0] lanes_t;

  // alu slot operation codes
  localparam logic [5:0] ALU_ADD = 6'h00;
  localparam logic [5:0] ALU_SUB = 6'h01;
  localparam logic [5:0] ALU_SADD = 6'h02;
  localparam logic [5:0] ALU_UADD = 6'h03;
  localparam logic [5:0] ALU_SSUB = 6'h04;
  localparam logic [5:0] ALU_USUB = 6'h05;
  localparam logic [5:0] ALU_MIN = 6'h06;
  localparam logic [5:0] ALU_MINU = 6'h07;
  localparam logic [5:0] ALU_MAX = 6'h08;
  localparam logic [5:0] ALU_MAXU = 6'h09;
  localparam logic [5:0] ALU_AND = 6'h0A;
  localparam logic [5:0] ALU_OR = 6'h0B;
  localparam logic [5:0] ALU_XOR = 6'h0C;
  localparam logic [5:0] ALU_SLL = 6'h0D;
  localparam logic [5:0] ALU_SRL = 6'h0E;
  localparam logic [5:0] ALU_SRA = 6'h0F;
  localparam logic [5:0] ALU_CMPEQ = 6'h10;
  localparam logic [5:0] ALU_CMPNE = 6'h11;
  localparam logic [5:0] ALU_CMPLT = 6'h12;
  localparam logic [5:0] ALU_CMPLTU = 6'h13;
  localparam logic [5:0] ALU_CMPLE = 6'h14;
  localparam logic [5:0] ALU_CMPLEU = 6'h15;
  localparam logic [5:0] ALU_LD = 6'h20;
  localparam logic [5:0] ALU_LDFF = 6'h21;
  localparam logic [5:0] ALU_ST = 6'h22;
  localparam logic [5:0] ALU_SETLEN = 6'h23;
  localparam logic [5:0] ALU_WHILELT = 6'h24;
  localparam logic [5:0] ALU_PCNT = 6'h25;
  localparam logic [5:0] ALU_COMPACT = 6'h26;
  localparam logic [5:0] ALU_SPLICE = 6'h27;
  localparam logic [5:0] ALU_RDFFR = 6'h28;
  localparam logic [5:0] ALU_SETFFR = 6'h29;

  // mac slot operation codes
  localparam logic [1:0] MAC_SDOT = 2'd0;
  localparam logic [1:0] MAC_UDOT = 2'd1;
  localparam logic [1:0] MAC_MLA16 = 2'd2;

  // element widths
  localparam logic [1:0] EW_BYTE = 2'd0;
  localparam logic [1:0] EW_HALF = 2'd1;
  localparam logic [1:0] EW_WORD = 2'd2;

  typedef struct packed {
    logic [9:0] reserved;
    logic [3:0] tag;
    logic [3:0] pd;
    logic [4:0] vs2;
    logic [4:0] vs1;
    logic [4:0] vd;
    logic [3:0] pg;
    logic pred;
    logic zero;
    logic [1:0] ew;
    logic [5:0] op;
    logic valid;
  } alu_slot_t;

  typedef struct packed {
    logic [23:0] reserved;
    logic [4:0] vs2;
    logic [4:0] vs1;
    logic [4:0] vd;
    logic [3:0] pg;
    logic pred;
    logic zero;
    logic [1:0] op;
    logic valid;
  } mac_slot_t;

  // what one pair shows at the ports
  typedef struct packed {
    logic store;
    vector_t store_data;
    bytes_t store_data_known;
    bytes_t store_strobe;
    bytes_t store_strobe_known;
    logic count;
    logic [6:0] count_value;
    logic count_known;
    logic load;
    logic [3:0] load_tag;
    logic load_fault;
    logic load_known;
  } events_t;

  // load queue entry, recorded at issue
  typedef struct packed {
    logic [3:0] tag;
    logic [4:0] vd;
    logic first_fault;
    logic zero;
    logic [1:0] ew;
    bytes_t active;
    bytes_t active_known;
    lanes_t lanes;
  } load_entry_t;

  typedef struct packed {
    logic fault;
    logic known;
    bytes_t write_enable;
    vector_t write_data;
    bytes_t ffr_clear;
  } load_result_t;

  // vector register write with per-byte enables
  typedef struct packed {
    logic valid;
    logic [4:0] vd;
    bytes_t enable;
    vector_t data;
    bytes_t known;
  } vector_write_t;

  function automatic int element_bytes(logic [1:0] ew);
    return ew == EW_BYTE ? 1 : ew == EW_HALF ? 2 : 4;
  endfunction

  function automatic bit alu_listed(logic [5:0] op);
    return (op <= ALU_CMPLEU) || (op >= ALU_LD && op <= ALU_SETFFR);
  endfunction

  function automatic bit alu_writes_vector(logic [5:0] op);
    return op <= ALU_SRA || op == ALU_LD || op == ALU_LDFF || op == ALU_COMPACT || op == ALU_SPLICE;
  endfunction

  function automatic bytes_t length_bytes(int len);
    bytes_t covered;
    for (int b = 0; b < VBYTES; b++)
      covered[b] = b < len;
    return covered;
  endfunction

  function automatic bytes_t lane_bytes(lanes_t lanes);
    bytes_t enabled;
    for (int b = 0; b < VBYTES; b++)
      enabled[b] = lanes[b / 4];
    return enabled;
  endfunction

  // every byte of an element takes the bit of its lowest byte
  function automatic bytes_t expand(bytes_t bits, int width);
    bytes_t result;
    for (int b = 0; b < VBYTES; b++)
      result[b] = bits[b - (b % width)];
    return result;
  endfunction

  function automatic logic [31:0] element_get(vector_t v, int e, int width);
    logic [31:0] value;
    value = '0;
    for (int k = 0; k < width; k++)
      value[8*k +: 8] = v[8*(e*width + k) +: 8];
    return value;
  endfunction

  function automatic bit element_known(bytes_t known, int e, int width);
    bit all;
    all = 1;
    for (int k = 0; k < width; k++)
      all = all & known[e*width + k];
    return all;
  endfunction

  // element arithmetic
  function automatic longint unsigned width_mask(int bits);
    return (64'd1 << bits) - 1;
  endfunction

  function automatic longint to_signed(logic [31:0] value, int bits);
    longint unsigned raw;
    longint unsigned half;
    raw = 64'(value) & width_mask(bits);
    half = 64'd1 << (bits - 1);
    return longint'(raw ^ half) - longint'(half);
  endfunction

  function automatic logic [31:0] alu_element(logic [5:0] op, logic [31:0] a, logic [31:0] b, int bits);
    longint unsigned ua;
    longint unsigned ub;
    longint sa;
    longint sb;
    longint result;
    longint smax;
    longint smin;
    int shift;
    ua = 64'(a) & width_mask(bits);
    ub = 64'(b) & width_mask(bits);
    sa = to_signed(a, bits);
    sb = to_signed(b, bits);
    smax = longint'(width_mask(bits - 1));
    smin = -smax - 1;
    shift = int'(ub % 64'(bits));
    case (op)
      ALU_ADD: result = longint'(ua + ub);
      ALU_SUB: result = longint'(ua - ub);
      ALU_SADD: begin
        result = sa + sb;
        if (result > smax)
          result = smax;
        if (result < smin)
          result = smin;
      end
      ALU_UADD: begin
        result = longint'(ua + ub);
        if (result > longint'(width_mask(bits)))
          result = longint'(width_mask(bits));
      end
      ALU_SSUB: begin
        result = sa - sb;
        if (result > smax)
          result = smax;
        if (result < smin)
          result = smin;
      end
      ALU_USUB: result = ub > ua ? 0 : longint'(ua - ub);
      ALU_MIN: result = sa < sb ? sa : sb;
      ALU_MINU: result = ua < ub ? longint'(ua) : longint'(ub);
      ALU_MAX: result = sa > sb ? sa : sb;
      ALU_MAXU: result = ua > ub ? longint'(ua) : longint'(ub);
      ALU_AND: result = longint'(ua & ub);
      ALU_OR: result = longint'(ua | ub);
      ALU_XOR: result = longint'(ua ^ ub);
      ALU_SLL: result = longint'(ua << shift);
      ALU_SRL: result = longint'(ua >> shift);
      ALU_SRA: result = sa >>> shift;
      default: result = 0;
    endcase
    return 32'(64'(result) & width_mask(bits));
  endfunction

  function automatic bit compare_element(logic [5:0] op, logic [31:0] a, logic [31:0] b, int bits);
    longint unsigned ua;
    longint unsigned ub;
    longint sa;
    longint sb;
    bit hit;
    ua = 64'(a) & width_mask(bits);
    ub = 64'(b) & width_mask(bits);
    sa = to_signed(a, bits);
    sb = to_signed(b, bits);
    case (op)
      ALU_CMPEQ: hit = ua == ub;
      ALU_CMPNE: hit = ua != ub;
      ALU_CMPLT: hit = sa < sb;
      ALU_CMPLTU: hit = ua < ub;
      ALU_CMPLE: hit = sa <= sb;
      ALU_CMPLEU: hit = ua <= ub;
      default: hit = 0;
    endcase
    return hit;
  endfunction

  function automatic logic [31:0] mac_element(logic [1:0] op, logic [31:0] a, logic [31:0] b, logic [31:0] d);
    logic [31:0] sum;
    sum = d;
    for (int k = 0; k < 4; k++) begin
      logic [31:0] left;
      logic [31:0] right;
      if (op == MAC_SDOT) begin
        left = {{24{a[8*k+7]}}, a[8*k +: 8]};
        right = {{24{b[8*k+7]}}, b[8*k +: 8]};
      end
      else begin
        left = {24'h0, a[8*k +: 8]};
        right = {24'h0, b[8*k +: 8]};
      end
      sum = sum + left * right;
    end
    if (op == MAC_MLA16)
      sum = {16'h0, 16'(d[15:0] + a[15:0] * b[15:0])};
    return sum;
  endfunction

  // whilelt on signed 64-bit bounds, without overflow
  function automatic bit while_less(logic [63:0] base, int e, logic [63:0] limit);
    logic signed [65:0] left;
    logic signed [65:0] right;
    left = $signed({{2{base[63]}}, base}) + 66'(e);
    right = $signed({{2{limit[63]}}, limit});
    return left < right;
  endfunction

  function automatic int setlen_value(logic [63:0] count, logic [1:0] ew);
    int width;
    longint unsigned limit;
    width = element_bytes(ew);
    limit = 64'(VBYTES / width);
    return int'(count < limit ? count : limit) * width;
  endfunction

  // a load return against the entry recorded at issue
  function automatic load_result_t load_complete(load_entry_t entry, vector_t data, bytes_t flags);
    load_result_t result;
    int width;
    int elements;
    int first_active;
    int first_fault;
    bit take;
    width = element_bytes(entry.ew);
    elements = VBYTES / width;
    result = '0;
    result.known = &entry.active_known;
    first_active = -1;
    first_fault = -1;
    for (int e = 0; e < elements; e++) begin
      if (entry.active[e*width] && first_active < 0)
        first_active = e;
      if (entry.active[e*width] && first_fault < 0)
        for (int k = 0; k < width; k++)
          if (flags[e*width + k])
            first_fault = e;
    end
    result.fault = first_fault >= 0 && (!entry.first_fault || first_fault == first_active);
    for (int e = 0; e < elements && !result.fault; e++) begin
      take = entry.active[e*width] && (first_fault < 0 || e < first_fault);
      for (int k = 0; k < width; k++) begin
        int b;
        b = e*width + k;
        if (entry.lanes[b / 4] && (take || entry.zero)) begin
          result.write_enable[b] = 1;
          result.write_data[8*b +: 8] = take ? data[8*b +: 8] : 8'h00;
        end
      end
    end
    if (first_fault >= 0 && !result.fault)
      for (int b = first_fault * width; b < VBYTES; b++)
        result.ffr_clear[b] = 1;
    return result;
  endfunction

  // compact and splice on words, element i in lane i
  function automatic vector_t compact_words(vector_t source, lanes_t active);
    vector_t result;
    int next;
    result = '0;
    next = 0;
    for (int i = 0; i < LANES; i++)
      if (active[i]) begin
        result[32*next +: 32] = source[32*i +: 32];
        next++;
      end
    return result;
  endfunction

  function automatic vector_t splice_words(vector_t first, vector_t second, lanes_t active, lanes_t lanes);
    vector_t result;
    int low;
    int high;
    int next;
    low = -1;
    high = -1;
    for (int i = 0; i < LANES; i++)
      if (active[i]) begin
        if (low < 0)
          low = i;
        high = i;
      end
    result = second;
    if (low >= 0) begin
      next = 0;
      for (int i = low; i <= high; i++) begin
        result[32*next +: 32] = lanes[i] ? first[32*i +: 32] : 32'h0;
        next++;
      end
      for (int i = 0; next < LANES; i++) begin
        result[32*next +: 32] = lanes[i] ? second[32*i +: 32] : 32'h0;
        next++;
      end
    end
    return result;
  endfunction

  // small generator for reproducible stimulus
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function vector_t vector();
      vector_t value;
      for (int i = 0; i < VLEN / 64; i++)
        value[64*i +: 64] = next();
      return value;
    endfunction

    function bytes_t bytes();
      bytes_t value;
      for (int i = 0; i < VBYTES; i++)
        value[i] = next() >> 40;
      return value;
    endfunction
  endclass

  class vxu_model;
    vector_t vreg[VREGS];
    bytes_t vknown[VREGS];
    bytes_t preg[PREGS];
    bytes_t pknown[PREGS];
    bytes_t ffr;
    bytes_t ffr_known;
    int len;
    lanes_t lane_en;

    function new();
      reset_core();
    endfunction

    // vector registers become unknown, the rest takes its reset value
    function void reset_core();
      for (int r = 0; r < VREGS; r++) begin
        vreg[r] = '0;
        vknown[r] = '0;
      end
      for (int p = 0; p < PREGS; p++) begin
        preg[p] = '0;
        pknown[p] = '1;
      end
      ffr = '1;
      ffr_known = '1;
      len = VBYTES;
      lane_en = '1;
    endfunction

    function void set_lanes(lanes_t lanes);
      lane_en = lanes;
    endfunction

    function bytes_t inside_bytes();
      return length_bytes(len) & lane_bytes(lane_en);
    endfunction

    // governing bits per byte, before expansion by the element width
    function void governing(logic pred, logic [3:0] pg, output bytes_t bits, output bytes_t known);
      bytes_t limit;
      limit = inside_bytes();
      if (pred) begin
        bits = preg[pg] & limit;
        known = pknown[pg] | ~limit;
      end
      else begin
        bits = limit;
        known = '1;
      end
    endfunction

    function void active_bytes(logic pred, logic [3:0] pg, logic [1:0] ew, output bytes_t active, output bytes_t known);
      bytes_t bits;
      bytes_t bits_known;
      int width;
      width = element_bytes(ew);
      governing(pred, pg, bits, bits_known);
      active = expand(bits, width);
      known = expand(bits_known, width);
    endfunction

    // merge an elementwise result under the zeroing or merging rule
    function vector_write_t element_write(logic [4:0] vd, logic zero, bytes_t active, bytes_t active_known,
                                          vector_t result, bytes_t result_known);
      vector_write_t write;
      bytes_t enabled;
      enabled = lane_bytes(lane_en);
      write = '0;
      write.valid = 1;
      write.vd = vd;
      for (int b = 0; b < VBYTES; b++) begin
        if (!enabled[b]) begin
        end
        else if (!active_known[b]) begin
          write.enable[b] = 1;
          write.data[8*b +: 8] = result[8*b +: 8];
          write.known[b] = 0;
        end
        else if (active[b]) begin
          write.enable[b] = 1;
          write.data[8*b +: 8] = result[8*b +: 8];
          write.known[b] = result_known[b];
        end
        else if (zero) begin
          write.enable[b] = 1;
          write.data[8*b +: 8] = 8'h00;
          write.known[b] = 1;
        end
      end
      return write;
    endfunction

    function void apply_write(vector_write_t write);
      for (int b = 0; b < VBYTES; b++)
        if (write.valid && write.enable[b]) begin
          vreg[write.vd][8*b +: 8] = write.data[8*b +: 8];
          vknown[write.vd][b] = write.known[b];
        end
    endfunction

    function load_entry_t load_issue(alu_slot_t alu);
      load_entry_t entry;
      active_bytes(alu.pred, alu.pg, alu.ew, entry.active, entry.active_known);
      entry.tag = alu.tag;
      entry.vd = alu.vd;
      entry.first_fault = alu.op == ALU_LDFF;
      entry.zero = alu.zero;
      entry.ew = alu.ew;
      entry.lanes = lane_en;
      return entry;
    endfunction

    function vector_write_t load_write(load_entry_t entry, load_result_t result);
      vector_write_t write;
      write.valid = !result.fault;
      write.vd = entry.vd;
      write.enable = result.write_enable;
      write.data = result.write_data;
      write.known = result.known ? '1 : '0;
      return write;
    endfunction

    function void load_apply_ffr(load_entry_t entry, load_result_t result);
      if (entry.first_fault && !result.known)
        ffr_known = '0;
      else if (entry.first_fault)
        ffr = ffr & ~result.ffr_clear;
    endfunction

    // active words of compact and splice, element i in lane i
    function void word_active(logic pred, logic [3:0] pg, output lanes_t active, output bit known);
      bytes_t bits;
      bytes_t bits_known;
      governing(pred, pg, bits, bits_known);
      known = 1;
      for (int i = 0; i < LANES; i++) begin
        active[i] = bits[4*i];
        if (!bits_known[4*i])
          known = 0;
      end
    endfunction

    function vector_write_t network_write(alu_slot_t alu);
      vector_write_t write;
      lanes_t active;
      bit active_known;
      vector_t result;
      bytes_t source_known;
      bytes_t result_known;
      bytes_t inside_length;
      int next;
      int low;
      int high;
      word_active(alu.pred, alu.pg, active, active_known);
      result_known = '1;
      if (alu.op == ALU_COMPACT) begin
        result = compact_words(vreg[alu.vs1], active);
        next = 0;
        for (int i = 0; i < LANES; i++)
          if (active[i]) begin
            result_known[4*next +: 4] = vknown[alu.vs1][4*i +: 4];
            next++;
          end
      end
      else begin
        result = splice_words(vreg[alu.vs1], vreg[alu.vs2], active, lane_en);
        low = -1;
        high = -1;
        for (int i = 0; i < LANES; i++)
          if (active[i]) begin
            if (low < 0)
              low = i;
            high = i;
          end
        if (low < 0)
          result_known = vknown[alu.vs2];
        else begin
          next = 0;
          for (int i = low; i <= high; i++) begin
            result_known[4*next +: 4] = lane_en[i] ? vknown[alu.vs1][4*i +: 4] : 4'hF;
            next++;
          end
          for (int i = 0; next < LANES; i++) begin
            result_known[4*next +: 4] = lane_en[i] ? vknown[alu.vs2][4*i +: 4] : 4'hF;
            next++;
          end
        end
      end
      if (!active_known)
        result_known = '0;
      inside_length = expand(length_bytes(len), 4);
      return element_write(alu.vd, alu.zero, inside_length, '1, result, result_known);
    endfunction

    function vector_write_t arith_write(alu_slot_t alu);
      bytes_t active;
      bytes_t active_known;
      vector_t value;
      bytes_t value_known;
      int width;
      bit same_result;
      width = element_bytes(alu.ew);
      same_result = alu.vs1 == alu.vs2 &&
                    (alu.op == ALU_SUB || alu.op == ALU_SSUB || alu.op == ALU_USUB || alu.op == ALU_XOR);
      active_bytes(alu.pred, alu.pg, alu.ew, active, active_known);
      for (int e = 0; e < VBYTES / width; e++) begin
        logic [31:0] r;
        bit known;
        r = alu_element(alu.op, element_get(vreg[alu.vs1], e, width), element_get(vreg[alu.vs2], e, width), 8 * width);
        known = same_result ||
                (element_known(vknown[alu.vs1], e, width) && element_known(vknown[alu.vs2], e, width));
        for (int k = 0; k < width; k++) begin
          value[8*(e*width + k) +: 8] = r[8*k +: 8];
          value_known[e*width + k] = known;
        end
      end
      return element_write(alu.vd, alu.zero, active, active_known, value, value_known);
    endfunction

    // compares write every bit, with the result at the lowest byte of each active element
    function void compare_bits(alu_slot_t alu, output bytes_t bits, output bytes_t known);
      bytes_t active;
      bytes_t active_known;
      int width;
      width = element_bytes(alu.ew);
      active_bytes(alu.pred, alu.pg, alu.ew, active, active_known);
      bits = '0;
      known = '1;
      for (int e = 0; e < VBYTES / width; e++) begin
        bit hit;
        bit operands_known;
        int low;
        low = e * width;
        hit = compare_element(alu.op, element_get(vreg[alu.vs1], e, width), element_get(vreg[alu.vs2], e, width),
                              8 * width);
        operands_known = alu.vs1 == alu.vs2 ||
                         (element_known(vknown[alu.vs1], e, width) && element_known(vknown[alu.vs2], e, width));
        bits[low] = active_known[low] && active[low] && hit;
        known[low] = active_known[low] && (!active[low] || operands_known);
      end
    endfunction

    function bytes_t while_bits(logic [1:0] ew, logic [63:0] base, logic [63:0] limit);
      bytes_t bits;
      bytes_t range;
      int width;
      width = element_bytes(ew);
      range = inside_bytes();
      bits = '0;
      for (int e = 0; e < VBYTES / width; e++)
        bits[e*width] = range[e*width] && while_less(base, e, limit);
      return bits;
    endfunction

    function void count_elements(alu_slot_t alu, output logic [6:0] count, output logic known);
      bytes_t bits;
      bytes_t bits_known;
      int width;
      int total;
      width = element_bytes(alu.ew);
      governing(alu.pred, alu.pg, bits, bits_known);
      total = 0;
      known = 1;
      for (int e = 0; e < VBYTES / width; e++) begin
        total = total + int'(bits[e*width]);
        known = known & bits_known[e*width];
      end
      count = 7'(total);
    endfunction

    function vector_write_t mac_write_of(mac_slot_t mac);
      bytes_t active;
      bytes_t active_known;
      vector_t value;
      bytes_t value_known;
      int width;
      width = mac.op == MAC_MLA16 ? 2 : 4;
      active_bytes(mac.pred, mac.pg, mac.op == MAC_MLA16 ? EW_HALF : EW_WORD, active, active_known);
      for (int e = 0; e < VBYTES / width; e++) begin
        logic [31:0] r;
        bit known;
        r = mac_element(mac.op, element_get(vreg[mac.vs1], e, width), element_get(vreg[mac.vs2], e, width),
                        element_get(vreg[mac.vd], e, width));
        known = element_known(vknown[mac.vs1], e, width) && element_known(vknown[mac.vs2], e, width) &&
                element_known(vknown[mac.vd], e, width);
        for (int k = 0; k < width; k++) begin
          value[8*(e*width + k) +: 8] = r[8*k +: 8];
          value_known[e*width + k] = known;
        end
      end
      return element_write(mac.vd, mac.zero, active, active_known, value, value_known);
    endfunction

    // one pair: both slots read their sources, then the alu slot writes, then the mac slot
    function events_t execute(logic [95:0] op, logic [63:0] scalar_a, logic [63:0] scalar_b,
                              vector_t load_data, bytes_t load_flags);
      events_t events;
      alu_slot_t alu;
      mac_slot_t mac;
      bit alu_on;
      bit mac_on;
      bit arith_on;
      bit compare_on;
      bit load_on;
      bit store_on;
      bit count_on;
      bit network_on;
      bit while_on;
      bit rdffr_on;
      bit len_write;
      bit ffr_set;
      bit pred_write;
      vector_write_t alu_write;
      vector_write_t mac_write;
      bytes_t pred_value;
      bytes_t pred_value_known;
      bytes_t active;
      bytes_t active_known;
      load_entry_t entry;
      load_result_t result;

      alu = alu_slot_t'(op[47:0]);
      mac = mac_slot_t'(op[95:48]);
      alu_on = alu.valid && alu_listed(alu.op);
      mac_on = mac.valid && mac.op != 2'd3;
      arith_on = alu_on && alu.op <= ALU_SRA;
      compare_on = alu_on && alu.op >= ALU_CMPEQ && alu.op <= ALU_CMPLEU;
      load_on = alu_on && (alu.op == ALU_LD || alu.op == ALU_LDFF);
      store_on = alu_on && alu.op == ALU_ST;
      count_on = alu_on && alu.op == ALU_PCNT;
      network_on = alu_on && (alu.op == ALU_COMPACT || alu.op == ALU_SPLICE);
      while_on = alu_on && alu.op == ALU_WHILELT;
      rdffr_on = alu_on && alu.op == ALU_RDFFR;
      len_write = alu_on && alu.op == ALU_SETLEN;
      ffr_set = alu_on && alu.op == ALU_SETFFR;
      pred_write = compare_on || while_on || rdffr_on;
      events = '0;
      alu_write = '0;
      mac_write = '0;
      pred_value = '0;
      pred_value_known = '1;
      entry = '0;
      result = '0;

      // alu slot, from the state before the pair
      if (arith_on)
        alu_write = arith_write(alu);
      if (compare_on)
        compare_bits(alu, pred_value, pred_value_known);
      if (while_on)
        pred_value = while_bits(alu.ew, scalar_a, scalar_b);
      if (rdffr_on) begin
        pred_value = ffr;
        pred_value_known = ffr_known;
      end
      if (store_on) begin
        active_bytes(alu.pred, alu.pg, alu.ew, active, active_known);
        events.store = 1;
        events.store_data = vreg[alu.vs1];
        events.store_data_known = vknown[alu.vs1];
        events.store_strobe = active;
        events.store_strobe_known = active_known;
      end
      if (count_on) begin
        events.count = 1;
        count_elements(alu, events.count_value, events.count_known);
      end
      if (network_on)
        alu_write = network_write(alu);
      if (load_on) begin
        entry = load_issue(alu);
        result = load_complete(entry, load_data, load_flags);
        alu_write = load_write(entry, result);
        events.load = 1;
        events.load_tag = alu.tag;
        events.load_fault = result.fault;
        events.load_known = result.known;
      end

      // mac slot, from the same state
      if (mac_on)
        mac_write = mac_write_of(mac);

      // writes, the mac result wins over an alu result to the same register
      if (mac_on && alu_write.valid && alu_write.vd == mac.vd)
        alu_write.valid = 0;
      apply_write(alu_write);
      apply_write(mac_write);
      if (load_on)
        load_apply_ffr(entry, result);
      if (pred_write) begin
        preg[alu.pd] = pred_value;
        pknown[alu.pd] = pred_value_known;
      end
      if (len_write)
        len = setlen_value(scalar_a, alu.ew);
      if (ffr_set) begin
        ffr = '1;
        ffr_known = '1;
      end
      return events;
    endfunction
  endclass

endpackage
