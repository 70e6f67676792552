`timescale 1ns/1ps

package vxu_lane_bench_pkg;

  localparam int ERROR_LIMIT = 20;
  localparam int HISTORY = 32;
  localparam int WORK_REGS = 24;
  localparam int NO_REG = -1;

  // alu slot codes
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

  // mac slot codes and element widths
  localparam logic [1:0] MAC_SDOT = 2'd0;
  localparam logic [1:0] MAC_UDOT = 2'd1;
  localparam logic [1:0] MAC_MLA16 = 2'd2;
  localparam logic [1:0] EW_BYTE = 2'd0;
  localparam logic [1:0] EW_HALF = 2'd1;
  localparam logic [1:0] EW_WORD = 2'd2;

  // operation pair and its masks
  typedef struct packed {
                         logic alu_valid;
                         logic [5:0] alu_code;
                         logic [1:0] alu_ew;
                         logic alu_zero;
                         logic alu_wen;
                         logic alu_local;
                         logic [4:0] alu_vd;
                         logic [4:0] alu_vs1;
                         logic [4:0] alu_vs2;
                         logic mac_valid;
                         logic [1:0] mac_code;
                         logic mac_zero;
                         logic mac_local;
                         logic [4:0] mac_vd;
                         logic [4:0] mac_vs1;
                         logic [4:0] mac_vs2;
                         logic [3:0] mask_alu;
                         logic [3:0] mask_mac;
                         logic [3:0] mask_len;
                         } pair_t;

  localparam int PAIR_BITS = $bits(pair_t);

  typedef struct packed {
                         logic valid;
                         logic [4:0] vd;
                         logic [3:0] we;
                         logic [3:0] sel;
                         } load_write_t;

  localparam int LOAD_WRITE_BITS = $bits(load_write_t);

  typedef struct packed {
                         logic valid;
                         logic [4:0] vd;
                         logic [3:0] we;
                         logic [31:0] data;
                         } scatter_t;

  localparam int SCATTER_BITS = $bits(scatter_t);

  typedef struct packed {
                         logic valid;
                         logic [4:0] target;
                         logic [3:0] enable;
                         logic [31:0] data;
                         logic [3:0] known;
                         } write_t;

  // tile inputs of one cycle
  typedef struct packed {
                         pair_t op;
                         logic [3:0] mask_alu;
                         logic [3:0] mask_mac;
                         logic [3:0] mask_len;
                         logic [31:0] ld_data;
                         logic [3:0] ld_fault;
                         load_write_t load;
                         scatter_t scatter;
                         logic lane_en;
                         logic core_rst_n;
                         logic [3:0] scan_in;
                         } inputs_t;

  typedef struct {
                  int target;
                  longint at;
                  } port_write_t;

  // element helpers
  function automatic int ew_bytes(logic [1:0] ew);
    return ew == EW_BYTE ? 1 : ew == EW_HALF ? 2 : 4;
  endfunction

  function automatic logic [3:0] expand(logic [3:0] bits, int width);
    logic [3:0] result;
    for (int b = 0; b < 4; b++)
      result[b] = bits[b - b % width];
    return result;
  endfunction

  function automatic bit element_known(logic [3:0] known, int e, int width);
    bit all;
    all = 1;
    for (int k = 0; k < width; k++)
      all = all & known[e * width + k];
    return all;
  endfunction

  function automatic longint unsigned element(logic [31:0] word, int e, int width);
    return 64'(word >> (8 * e * width)) & ((64'd1 << (8 * width)) - 1);
  endfunction

  function automatic longint signed_value(longint unsigned raw, int bits);
    longint unsigned half;
    half = 64'd1 << (bits - 1);
    return longint'(raw ^ half) - longint'(half);
  endfunction

  function automatic bit is_arith(logic [5:0] code);
    return code <= OP_SRA;
  endfunction

  function automatic bit is_compare(logic [5:0] code);
    return code >= OP_CMPEQ && code <= OP_CMPLEU;
  endfunction

  function automatic bit is_network(logic [5:0] code);
    return code == OP_COMPACT || code == OP_SPLICE;
  endfunction

  // element results
  function automatic longint unsigned alu_element(logic [5:0] code, longint unsigned a, longint unsigned b, int bits);
    longint unsigned top;
    longint signed_a;
    longint signed_b;
    longint largest;
    longint smallest;
    longint result;
    int shift;
    top = (64'd1 << bits) - 1;
    signed_a = signed_value(a, bits);
    signed_b = signed_value(b, bits);
    largest = longint'(top >> 1);
    smallest = -largest - 1;
    shift = int'(b % 64'(bits));
    case (code)
      OP_ADD: result = longint'(a + b);
      OP_SUB: result = longint'(a - b);
      OP_SADD: begin
        result = signed_a + signed_b;
        result = result > largest ? largest : result < smallest ? smallest : result;
      end
      OP_UADD: result = a + b > top ? longint'(top) : longint'(a + b);
      OP_SSUB: begin
        result = signed_a - signed_b;
        result = result > largest ? largest : result < smallest ? smallest : result;
      end
      OP_USUB: result = b > a ? 0 : longint'(a - b);
      OP_MIN: result = signed_a < signed_b ? signed_a : signed_b;
      OP_MINU: result = a < b ? longint'(a) : longint'(b);
      OP_MAX: result = signed_a > signed_b ? signed_a : signed_b;
      OP_MAXU: result = a > b ? longint'(a) : longint'(b);
      OP_AND: result = longint'(a & b);
      OP_OR: result = longint'(a | b);
      OP_XOR: result = longint'(a ^ b);
      OP_SLL: result = longint'(a << shift);
      OP_SRL: result = longint'(a >> shift);
      OP_SRA: result = signed_a >>> shift;
      default: result = 0;
    endcase
    return 64'(result) & top;
  endfunction

  function automatic bit compare_element(logic [5:0] code, longint unsigned a, longint unsigned b, int bits);
    longint signed_a;
    longint signed_b;
    signed_a = signed_value(a, bits);
    signed_b = signed_value(b, bits);
    case (code)
      OP_CMPEQ: return a == b;
      OP_CMPNE: return a != b;
      OP_CMPLT: return signed_a < signed_b;
      OP_CMPLTU: return a < b;
      OP_CMPLE: return signed_a <= signed_b;
      default: return a <= b;
    endcase
  endfunction

  function automatic logic [31:0] mac_word(logic [1:0] code, logic [31:0] a, logic [31:0] b, logic [31:0] d);
    logic [31:0] sum;
    logic [31:0] left;
    logic [31:0] right;
    if (code == MAC_MLA16) begin
      sum[15:0] = d[15:0] + a[15:0] * b[15:0];
      sum[31:16] = d[31:16] + a[31:16] * b[31:16];
      return sum;
    end
    sum = d;
    for (int k = 0; k < 4; k++) begin
      if (code == MAC_SDOT) begin
        left = {{24{a[8*k+7]}}, a[8*k +: 8]};
        right = {{24{b[8*k+7]}}, b[8*k +: 8]};
      end
      else begin
        left = {24'h0, a[8*k +: 8]};
        right = {24'h0, b[8*k +: 8]};
      end
      sum = sum + left * right;
    end
    return sum;
  endfunction

  // tile model and stimulus
  class tile_bench;
    longint cycle;
    int errors;
    longint unsigned random_state;

    // stimulus plans by drive cycle
    pair_t pair_plan[longint];
    logic [35:0] return_plan[longint];
    load_write_t write_plan[longint];
    scatter_t scatter_plan[longint];
    port_write_t port_writes[$];
    logic lane_level;
    logic reset_level;
    bit fault_hold;
    logic [3:0] fault_held;
    inputs_t inputs;

    // driven inputs and tile flops
    logic [31:0] driven_data[HISTORY];
    logic [3:0] driven_fault[HISTORY];
    load_write_t driven_write[HISTORY];
    scatter_t driven_scatter[HISTORY];
    logic driven_lane[HISTORY];
    logic driven_reset[HISTORY];
    logic lane_q[HISTORY];
    logic reset_q[HISTORY];

    // register slice and known bytes
    logic [31:0] registers[32];
    logic [3:0] registers_known[32];
    bit registers_defined;

    // expected outputs
    logic [31:0] expect_gather;
    logic [3:0] expect_gather_known;
    logic [31:0] expect_store_data;
    logic [3:0] expect_store_data_known;
    logic [3:0] expect_strobe;
    logic expect_strobe_known;
    logic [3:0] expect_compare;
    logic [3:0] expect_compare_known;
    logic [3:0] expect_fault;
    logic expect_fault_known;
    logic [35:0] gather_plan[longint];
    logic [39:0] store_plan[longint];
    logic [7:0] compare_plan[longint];

    // st_data and st_strb are compared in the store's own cycle, and held to it only in the store_hold run
    bit store_holds;

    // last compare, for a local predicate
    longint compare_edge;
    logic [3:0] compare_predicate;
    bit compare_predicate_known;

    longint busy_until;
    longint last_network_edge;

    // random traffic mix
    int mix_arith;
    int mix_compare;
    int mix_store;
    int mix_network;
    int mix_other;
    int mix_empty;
    int mac_percent;
    int load_percent;
    int scatter_percent;
    int local_percent;
    int span;
    int zero_percent;

    int pairs_run;
    int stores_run;
    int gathers_run;
    int compares_run;
    int port_writes_run;
    int bits_checked;

    function new(int seed);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      void'(random64());
      for (int i = 0; i < HISTORY; i++) begin
        driven_lane[i] = 1;
        driven_reset[i] = 0;
        lane_q[i] = 1;
        reset_q[i] = 0;
        driven_write[i] = '0;
        driven_scatter[i] = '0;
        driven_data[i] = '0;
        driven_fault[i] = '0;
      end
      lane_level = 1;
      reset_level = 0;
      fault_hold = 0;
      store_holds = 0;
      cycle = 0;
      errors = 0;
      busy_until = -10;
      last_network_edge = -100;
      expect_fault_known = 0;
      wipe();
      default_mix();
    endfunction

    function void fail(string message);
      errors++;
      $display("MISMATCH %0.3f ns cycle %0d: %s", $realtime, cycle, message);
      if (errors >= ERROR_LIMIT) begin
        $display("BENCH FAIL after %0d mismatches", errors);
        $finish;
      end
    endfunction

    // a pair that breaks the top's holds would test nothing, so the run stops
    function void stimulus_error(string message);
      $display("BENCH FAIL stimulus at cycle %0d: %s", cycle, message);
      $finish;
    endfunction

    function int slot(longint k);
      return int'((k + 4 * HISTORY) % HISTORY);
    endfunction

    // random numbers
    function longint unsigned random64();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    function int range(int low, int high);
      return low + int'(random64() % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    // words near saturation, sign and carry limits
    function logic [31:0] edge_word();
      logic [31:0] word;
      word = 32'(random64());
      for (int b = 0; b < 4; b++)
        case (range(0, 11))
          0: word[8*b +: 8] = 8'h00;
          1: word[8*b +: 8] = 8'h01;
          2: word[8*b +: 8] = 8'h7F;
          3: word[8*b +: 8] = 8'h80;
          4: word[8*b +: 8] = 8'h81;
          5: word[8*b +: 8] = 8'hFE;
          6: word[8*b +: 8] = 8'hFF;
          7: word[8*b +: 8] = 8'h07;
          default: ;
        endcase
      return word;
    endfunction

    function logic [3:0] random_length();
      case (range(0, 9))
        0: return 4'b0000;
        1: return 4'b0001;
        2: return 4'b0011;
        3: return 4'b0111;
        default: return 4'b1111;
      endcase
    endfunction

    // register slice model
    function void apply_write(write_t write);
      if (!write.valid)
        return;
      for (int b = 0; b < 4; b++)
        if (write.enable[b]) begin
          registers[write.target][8*b +: 8] = write.data[8*b +: 8];
          registers_known[write.target][b] = write.known[b];
        end
    endfunction

    function write_t alu_write(pair_t pair, logic [31:0] a, logic [3:0] a_known, logic [31:0] b, logic [3:0] b_known);
      write_t write;
      int width;
      int index;
      logic [3:0] active;
      bit same_zero;
      bit known;
      longint unsigned value;
      width = ew_bytes(pair.alu_ew);
      active = expand(pair.mask_alu, width);
      same_zero = pair.alu_vs1 == pair.alu_vs2 &&
                  (pair.alu_code == OP_SUB || pair.alu_code == OP_XOR || pair.alu_code == OP_SSUB ||
                   pair.alu_code == OP_USUB);
      write = '0;
      write.valid = pair.alu_wen;
      write.target = pair.alu_vd;
      for (int e = 0; e < 4 / width; e++) begin
        value = alu_element(pair.alu_code, element(a, e, width), element(b, e, width), 8 * width);
        known = same_zero || (element_known(a_known, e, width) && element_known(b_known, e, width));
        for (int k = 0; k < width; k++) begin
          index = e * width + k;
          if (active[index]) begin
            write.enable[index] = 1;
            write.data[8*index +: 8] = 8'(value >> (8 * k));
            write.known[index] = known;
          end
          else if (pair.alu_zero) begin
            write.enable[index] = 1;
            write.known[index] = 1;
          end
        end
      end
      return write;
    endfunction

    function write_t mac_write(pair_t pair, logic [31:0] a, logic [3:0] a_known, logic [31:0] b, logic [3:0] b_known,
                               logic [31:0] d, logic [3:0] d_known);
      write_t write;
      int width;
      int index;
      logic [3:0] active;
      logic [31:0] sum;
      bit known;
      width = pair.mac_code == MAC_MLA16 ? 2 : 4;
      active = expand(pair.mask_mac, width);
      sum = mac_word(pair.mac_code, a, b, d);
      write = '0;
      write.valid = 1;
      write.target = pair.mac_vd;
      for (int e = 0; e < 4 / width; e++) begin
        known = element_known(a_known, e, width) && element_known(b_known, e, width) &&
                element_known(d_known, e, width);
        for (int k = 0; k < width; k++) begin
          index = e * width + k;
          if (active[index]) begin
            write.enable[index] = 1;
            write.data[8*index +: 8] = sum[8*index +: 8];
            write.known[index] = known;
          end
          else if (pair.mac_zero) begin
            write.enable[index] = 1;
            write.known[index] = 1;
          end
        end
      end
      return write;
    endfunction

    // both slots read before either writes, and the next pair sees both results
    function void execute(pair_t pair, longint k);
      logic [31:0] a;
      logic [31:0] b;
      logic [3:0] a_known;
      logic [3:0] b_known;
      write_t alu_result;
      write_t mac_result;
      int width;
      logic [3:0] active;
      logic [3:0] bits;
      logic [3:0] known_bits;
      bit known;
      a = registers[pair.alu_vs1];
      b = registers[pair.alu_vs2];
      a_known = registers_known[pair.alu_vs1];
      b_known = registers_known[pair.alu_vs2];
      alu_result = '0;
      mac_result = '0;
      if (pair.mac_valid)
        mac_result = mac_write(pair, registers[pair.mac_vs1], registers_known[pair.mac_vs1], registers[pair.mac_vs2],
                               registers_known[pair.mac_vs2], registers[pair.mac_vd], registers_known[pair.mac_vd]);
      if (pair.alu_valid) begin
        width = ew_bytes(pair.alu_ew);
        active = expand(pair.mask_alu, width);
        if (is_arith(pair.alu_code))
          alu_result = alu_write(pair, a, a_known, b, b_known);
        else if (is_compare(pair.alu_code)) begin
          bits = '0;
          known_bits = '0;
          compare_predicate = '0;
          compare_predicate_known = 1;
          for (int e = 0; e < 4 / width; e++) begin
            known = element_known(a_known, e, width) && element_known(b_known, e, width);
            if (active[e * width]) begin
              bits[e * width] = compare_element(pair.alu_code, element(a, e, width), element(b, e, width), 8 * width);
              known_bits[e * width] = known;
              compare_predicate[e * width] = bits[e * width];
              compare_predicate_known &= known;
            end
          end
          compare_plan[k + 1] = {known_bits, bits};
          compare_edge = k;
          compares_run++;
        end
        else if (pair.alu_code == OP_ST) begin
          store_plan[k + 2] = {active, a_known, a};
          stores_run++;
        end
        else if (is_network(pair.alu_code)) begin
          gather_plan[k + 1] = {a_known, a};
          if (pair.alu_code == OP_SPLICE)
            gather_plan[k + 2] = {b_known, b};
          gathers_run++;
        end
      end
      apply_write(mac_result);
      apply_write(alu_result);
      pairs_run++;
      busy_until = busy_until > k + 3 ? busy_until : k + 3;
    endfunction

    function void wipe();
      for (int r = 0; r < 32; r++)
        registers_known[r] = '0;
      registers_defined = 0;
      gather_plan.delete();
      store_plan.delete();
      compare_plan.delete();
      expect_gather_known = '0;
      expect_store_data_known = '0;
      expect_strobe_known = 0;
      expect_compare_known = '0;
      compare_edge = -10;
    endfunction

    // the lane clock runs at edge k if the lane was enabled or the tile in reset in cycle k-1
    function bit gate_open(longint k);
      return lane_q[slot(k - 1)] || !reset_q[slot(k - 1)];
    endfunction

    function bit accepted(longint c, string what);
      if (!reset_q[slot(c)] || !reset_q[slot(c + 1)])
        return 0;
      if (lane_q[slot(c)] != lane_q[slot(c + 1)])
        stimulus_error({what, " driven across a lane-enable change"});
      return lane_q[slot(c)];
    endfunction

    // state change at edge k
    function void edge_update(longint k);
      load_write_t load;
      scatter_t scatter;
      write_t write;
      pair_t pair;
      logic [39:0] store_entry;
      lane_q[slot(k)] = driven_lane[slot(k - 1)];
      reset_q[slot(k)] = driven_reset[slot(k - 1)];
      if (!gate_open(k)) begin
        if (k <= busy_until)
          stimulus_error("lane disabled with an operation in flight");
        return;
      end

      // port writes at this edge
      load = driven_write[slot(k - 2)];
      scatter = driven_scatter[slot(k - 2)];
      if (load.valid && scatter.valid && load.vd == scatter.vd && accepted(k - 2, "load write"))
        stimulus_error("load and scatter write one register at one edge");
      if (load.valid && accepted(k - 2, "load write") && reset_q[slot(k)]) begin
        write.valid = 1;
        write.target = load.vd;
        write.enable = load.we;
        write.known = 4'hF;
        for (int b = 0; b < 4; b++)
          write.data[8*b +: 8] = load.sel[b] ? driven_data[slot(k - 5)][8*b +: 8] : 8'h00;
        apply_write(write);
        port_writes_run++;
        busy_until = busy_until > k ? busy_until : k;
      end
      if (scatter.valid && accepted(k - 2, "scatter") && reset_q[slot(k)]) begin
        write.valid = 1;
        write.target = scatter.vd;
        write.enable = scatter.we;
        write.known = 4'hF;
        write.data = scatter.data;
        apply_write(write);
        port_writes_run++;
        busy_until = busy_until > k ? busy_until : k;
      end

      // output registers
      expect_fault = driven_fault[slot(k - 1)];
      expect_fault_known = reset_q[slot(k - 1)];
      if (gather_plan.exists(k)) begin
        {expect_gather_known, expect_gather} = gather_plan[k];
        gather_plan.delete(k);
      end
      if (store_plan.exists(k)) begin
        store_entry = store_plan[k];
        {expect_strobe, expect_store_data_known, expect_store_data} = store_entry;
        expect_strobe_known = 1;
        store_plan.delete(k);
      end
      else if (!store_holds) begin
        expect_strobe_known = 0;
        expect_store_data_known = '0;
      end
      expect_compare_known = '0;
      if (compare_plan.exists(k)) begin
        {expect_compare_known, expect_compare} = compare_plan[k];
        compare_plan.delete(k);
      end
      else if (reset_q[slot(k - 1)] && reset_q[slot(k)]) begin
        expect_compare = 4'h0;
        expect_compare_known = 4'hF;
      end

      // pair entering E, with local masks
      if (pair_plan.exists(k - 2) && accepted(k - 2, "operation") && reset_q[slot(k)]) begin
        pair = pair_plan[k - 2];
        if ((pair.alu_valid && pair.alu_local) || (pair.mac_valid && pair.mac_local)) begin
          if (compare_edge != k - 1 || !compare_predicate_known)
            stimulus_error("local predicate without a known compare in the previous pair");
          if (pair.alu_local)
            pair.mask_alu = compare_predicate & pair.mask_len;
          if (pair.mac_local)
            pair.mask_mac = compare_predicate & pair.mask_len;
          pair_plan[k - 2] = pair;
        end
        if (pair.alu_valid || pair.mac_valid)
          execute(pair, k);
      end

      if (!reset_q[slot(k)]) begin
        if (reset_q[slot(k - 1)])
          reset_entry(k);
        clear_outputs();
      end
    endfunction

    function void forget(int r);
      registers_known[r] = '0;
    endfunction

    // writes in flight when the tile enters reset at edge k may or may not land
    function void reset_entry(longint k);
      pair_t pair;
      for (longint c = k - 4; c <= k - 1; c++)
        if (pair_plan.exists(c)) begin
          pair = pair_plan[c];
          if (pair.alu_valid && pair.alu_wen)
            forget(pair.alu_vd);
          if (pair.mac_valid)
            forget(pair.mac_vd);
        end
      for (longint c = k - 2; c <= k - 1; c++) begin
        if (driven_write[slot(c)].valid)
          forget(driven_write[slot(c)].vd);
        if (driven_scatter[slot(c)].valid)
          forget(driven_scatter[slot(c)].vd);
      end
      registers_defined = 0;
    endfunction

    function void clear_outputs();
      gather_plan.delete();
      store_plan.delete();
      compare_plan.delete();
      expect_gather_known = '0;
      expect_store_data_known = '0;
      expect_strobe_known = 0;
      expect_compare_known = '0;
      compare_edge = -10;
    endfunction

    // empty slots carry the codes that load the gather and store registers
    function pair_t noise_pair();
      pair_t pair;
      pair = pair_t'(PAIR_BITS'(random64()));
      pair.alu_valid = 0;
      pair.alu_wen = 0;
      pair.alu_local = 0;
      pair.mac_valid = 0;
      pair.mac_local = 0;
      case (range(0, 9))
        0, 1, 2, 3: pair.alu_code = OP_SPLICE;
        4, 5: pair.alu_code = OP_COMPACT;
        6: pair.alu_code = OP_ST;
        7: pair.alu_code = 6'(range(OP_CMPEQ, OP_CMPLEU));
        default: ;
      endcase
      return pair;
    endfunction

    // inputs of cycle k
    function void drive(longint k);
      pair_t mask_source;
      logic [35:0] payload;
      inputs.op = pair_plan.exists(k) ? pair_plan[k] : noise_pair();
      mask_source = pair_plan.exists(k - 2) ? pair_plan[k - 2] : noise_pair();
      inputs.mask_alu = mask_source.mask_alu;
      inputs.mask_mac = mask_source.mask_mac;
      inputs.mask_len = mask_source.mask_len;

      payload = return_plan.exists(k) ? return_plan[k] : 36'(random64());
      if (fault_hold)
        payload[35:32] = fault_held;
      {inputs.ld_fault, inputs.ld_data} = payload;

      if (write_plan.exists(k))
        inputs.load = write_plan[k];
      else begin
        inputs.load = load_write_t'(LOAD_WRITE_BITS'(random64()));
        inputs.load.valid = 0;
      end

      if (scatter_plan.exists(k))
        inputs.scatter = scatter_plan[k];
      else begin
        inputs.scatter = scatter_t'(SCATTER_BITS'(random64()));
        inputs.scatter.valid = 0;
      end

      inputs.lane_en = lane_level;
      inputs.core_rst_n = reset_level;
      inputs.scan_in = 4'(random64());

      driven_data[slot(k)] = inputs.ld_data;
      driven_fault[slot(k)] = inputs.ld_fault;
      driven_write[slot(k)] = inputs.load;
      driven_scatter[slot(k)] = inputs.scatter;
      driven_lane[slot(k)] = lane_level;
      driven_reset[slot(k)] = reset_level;
    endfunction

    // every output in every cycle
    function void check_outputs(longint k, logic [3:0] cmp_bits, logic [3:0] fault_bits, logic [31:0] gather_data,
                                logic [31:0] st_data, logic [3:0] st_strb);
      if (!lane_q[slot(k)]) begin
        if (cmp_bits !== 4'h0 || fault_bits !== 4'h0 || gather_data !== 32'h0 || st_strb !== 4'h0)
          fail($sformatf("lane disabled: cmp_bits %h fault_bits %h gather_data %h st_strb %h", cmp_bits, fault_bits,
                         gather_data, st_strb));
        bits_checked += 44;
      end
      else begin
        if (((cmp_bits ^ expect_compare) & expect_compare_known) != 4'h0)
          fail($sformatf("cmp_bits %b, expected %b on bits %b", cmp_bits, expect_compare, expect_compare_known));
        if (expect_fault_known && fault_bits !== expect_fault)
          fail($sformatf("fault_bits %b, expected %b", fault_bits, expect_fault));
        if (expect_strobe_known && st_strb !== expect_strobe)
          fail($sformatf("st_strb %b, expected %b", st_strb, expect_strobe));
        for (int b = 0; b < 4; b++)
          if (expect_gather_known[b] && gather_data[8*b +: 8] !== expect_gather[8*b +: 8])
            fail($sformatf("gather_data byte %0d %h, expected %h (word %h)", b, gather_data[8*b +: 8],
                           expect_gather[8*b +: 8], expect_gather));
        bits_checked += $countones(expect_compare_known) + (expect_fault_known ? 4 : 0) +
                        (expect_strobe_known ? 4 : 0) + 8 * $countones(expect_gather_known);
      end
      for (int b = 0; b < 4; b++)
        if (expect_store_data_known[b] && st_data[8*b +: 8] !== expect_store_data[8*b +: 8])
          fail($sformatf("st_data byte %0d %h, expected %h (word %h)", b, st_data[8*b +: 8],
                         expect_store_data[8*b +: 8], expect_store_data));
      bits_checked += 8 * $countones(expect_store_data_known);
    endfunction

    // holds of the top
    function bit reads_register(pair_t pair, int r);
      bit hit;
      hit = 0;
      if (pair.alu_valid) begin
        if (is_arith(pair.alu_code) || is_compare(pair.alu_code) || pair.alu_code == OP_SPLICE)
          hit = pair.alu_vs1 == r || pair.alu_vs2 == r;
        else if (pair.alu_code == OP_ST || pair.alu_code == OP_COMPACT)
          hit = pair.alu_vs1 == r;
      end
      if (pair.mac_valid)
        hit = hit || pair.mac_vs1 == r || pair.mac_vs2 == r || pair.mac_vd == r;
      return hit;
    endfunction

    function bit writes_register(pair_t pair, int r);
      return (pair.alu_valid && pair.alu_wen && pair.alu_vd == r) || (pair.mac_valid && pair.mac_vd == r);
    endfunction

    function bit touches_register(longint c, int r);
      return pair_plan.exists(c) && (reads_register(pair_plan[c], r) || writes_register(pair_plan[c], r));
    endfunction

    // a load or scatter write at edge w keeps pairs with E in [w-5, w] away
    function bit port_window(longint at_edge, int r);
      foreach (port_writes[i])
        if (port_writes[i].target == r && at_edge >= port_writes[i].at - 5 && at_edge <= port_writes[i].at)
          return 1;
      return 0;
    endfunction

    function bit port_target_busy(int r, longint at_edge);
      foreach (port_writes[i])
        if (port_writes[i].target == r && at_edge >= port_writes[i].at - 8 && at_edge <= port_writes[i].at + 8)
          return 1;
      return 0;
    endfunction

    function int previous_mac_target(longint c);
      if (pair_plan.exists(c - 1) && pair_plan[c - 1].mac_valid)
        return pair_plan[c - 1].mac_vd;
      return NO_REG;
    endfunction

    function void check_pair(pair_t pair, longint c);
      int hazard;
      pair_t sources;
      hazard = previous_mac_target(c);
      sources = pair;
      sources.mac_vd = pair.mac_vs1;
      if (hazard != NO_REG && reads_register(sources, hazard))
        stimulus_error($sformatf("pair reads v%0d, written by the MAC slot of the previous pair", hazard));
      if (pair.alu_valid && pair.alu_wen &&
          (!is_arith(pair.alu_code) || (pair.mac_valid && pair.mac_vd == pair.alu_vd)))
        stimulus_error("op_alu_wen set where the ALU slot does not write");
      if (pair.alu_valid && pair.alu_wen && scatter_plan.exists(c + 2))
        stimulus_error("ALU write at the edge reserved for a scatter write");
      for (int r = 0; r < 32; r++)
        if (port_window(c + 2, r) && (reads_register(pair, r) || writes_register(pair, r)))
          stimulus_error($sformatf("pair touches v%0d while a port write to it is in flight", r));
      if (pair.alu_valid && is_network(pair.alu_code)) begin
        if (c + 2 - last_network_edge < 6)
          stimulus_error("compact or splice while another is in the network");
        last_network_edge = c + 2;
      end
    endfunction

    function void plan_pair(pair_t pair);
      check_pair(pair, cycle + 1);
      pair_plan[cycle + 1] = pair;
    endfunction

    function void prune();
      while (port_writes.size() > 0 && port_writes[0].at < cycle - 2)
        void'(port_writes.pop_front());
    endfunction

    // load write, written at edge c+5
    function bit load_at(longint c, int r, logic [3:0] we, logic [3:0] sel, logic [31:0] data);
      port_write_t entry;
      if (return_plan.exists(c) || write_plan.exists(c + 3) || port_target_busy(r, c + 5))
        return 0;
      for (longint d = c - 2; d <= c + 3; d++)
        if (touches_register(d, r))
          return 0;
      return_plan[c] = {4'(random64()), data};
      write_plan[c + 3] = {1'b1, 5'(r), we, sel};
      entry.target = r;
      entry.at = c + 5;
      port_writes.push_back(entry);
      return 1;
    endfunction

    // scatter write, written at edge c+2
    function bit scatter_at(longint c, int r, logic [3:0] we, logic [31:0] data);
      port_write_t entry;
      if (scatter_plan.exists(c) || port_target_busy(r, c + 2))
        return 0;
      if (pair_plan.exists(c - 2) && pair_plan[c - 2].alu_valid && pair_plan[c - 2].alu_wen)
        return 0;
      for (longint d = c - 5; d <= c; d++)
        if (touches_register(d, r))
          return 0;
      scatter_plan[c] = {1'b1, 5'(r), we, data};
      entry.target = r;
      entry.at = c + 2;
      port_writes.push_back(entry);
      return 1;
    endfunction

    // codes with no tile effect
    function logic [5:0] other_code();
      case (range(0, 6))
        0: return OP_LD;
        1: return OP_LDFF;
        2: return OP_SETLEN;
        3: return OP_WHILELT;
        4: return OP_PCNT;
        5: return OP_RDFFR;
        default: return OP_SETFFR;
      endcase
    endfunction

    // the top holds an ALU write off the edge of a scatter write, and the bench turns it into a store
    function pair_t fit(pair_t pair, longint c);
      if (pair.alu_valid && pair.alu_wen && scatter_plan.exists(c + 2)) begin
        pair.alu_code = OP_ST;
        pair.alu_wen = 0;
      end
      return pair;
    endfunction

    // operation builders
    function pair_t empty_pair();
      pair_t pair;
      pair = noise_pair();
      pair.mask_len = random_length();
      pair.mask_alu = 4'(random64()) & pair.mask_len;
      pair.mask_mac = 4'(random64()) & pair.mask_len;
      return pair;
    endfunction

    function pair_t alu_op(logic [5:0] code, logic [1:0] ew, int vd, int vs1, int vs2, logic zero = 0,
                           logic [3:0] predicate = 4'hF, logic [3:0] length = 4'hF);
      pair_t pair;
      pair = empty_pair();
      pair.alu_valid = 1;
      pair.alu_code = code;
      pair.alu_ew = ew;
      pair.alu_zero = zero;
      pair.alu_wen = is_arith(code);
      pair.alu_vd = 5'(vd);
      pair.alu_vs1 = 5'(vs1);
      pair.alu_vs2 = 5'(vs2);
      pair.mask_len = length;
      pair.mask_alu = predicate & length;
      pair.mask_mac = 4'(random64()) & length;
      return pair;
    endfunction

    function pair_t with_mac(pair_t pair, logic [1:0] code, int vd, int vs1, int vs2, logic zero = 0,
                             logic [3:0] predicate = 4'hF);
      pair.mac_valid = 1;
      pair.mac_code = code;
      pair.mac_zero = zero;
      pair.mac_local = 0;
      pair.mac_vd = 5'(vd);
      pair.mac_vs1 = 5'(vs1);
      pair.mac_vs2 = 5'(vs2);
      pair.mask_mac = predicate & pair.mask_len;
      if (pair.alu_valid && pair.alu_vd == pair.mac_vd)
        pair.alu_wen = 0;
      return pair;
    endfunction

    function pair_t store_op(int vs1, logic [1:0] ew = EW_BYTE, logic [3:0] predicate = 4'hF,
                             logic [3:0] length = 4'hF);
      return alu_op(OP_ST, ew, range(0, 31), vs1, range(0, 31), 0, predicate, length);
    endfunction

    function void default_mix();
      mix_arith = 40;
      mix_compare = 12;
      mix_store = 15;
      mix_network = 5;
      mix_other = 4;
      mix_empty = 12;
      mac_percent = 40;
      load_percent = 10;
      scatter_percent = 5;
      local_percent = 40;
      span = 32;
      zero_percent = 40;
    endfunction

    function int pick_source(longint c, int hazard);
      int r;
      for (int attempt = 0; attempt < 20; attempt++) begin
        r = span >= 32 ? range(0, 31) : range(0, span - 1);
        if (r != hazard && !port_window(c + 2, r))
          return r;
      end
      do
        r = range(0, WORK_REGS - 1);
      while (r == hazard || port_window(c + 2, r));
      return r;
    endfunction

    function int source_for_next();
      return pick_source(cycle + 1, previous_mac_target(cycle + 1));
    endfunction

    function int pick_target();
      return span >= WORK_REGS ? range(0, WORK_REGS - 1) : range(0, span - 1);
    endfunction

    function int pick_port_target(longint at_edge);
      int r;
      for (int attempt = 0; attempt < 8; attempt++) begin
        r = range(WORK_REGS, 31);
        if (!port_target_busy(r, at_edge))
          return r;
      end
      return NO_REG;
    endfunction

    function pair_t random_pair(longint c);
      pair_t pair;
      pair_t previous;
      int hazard;
      int pick;
      int target;
      bit after_compare;
      logic [1:0] ew;
      pair = empty_pair();
      hazard = previous_mac_target(c);
      previous = pair_plan.exists(c - 1) ? pair_plan[c - 1] : empty_pair();
      after_compare = previous.alu_valid && is_compare(previous.alu_code) && registers_defined;
      ew = 2'(range(0, 3));
      pick = range(0, mix_arith + mix_compare + mix_store + mix_network + mix_other + mix_empty - 1);
      if (pick < mix_arith)
        pair = fit(alu_op(6'(range(0, 15)), ew, pick_target(), pick_source(c, hazard), pick_source(c, hazard),
                          chance(zero_percent), 4'(random64()), random_length()), c);
      else if ((pick -= mix_arith) < mix_compare)
        pair = alu_op(6'(range(OP_CMPEQ, OP_CMPLEU)), ew, range(0, 31), pick_source(c, hazard), pick_source(c, hazard),
                      0, 4'(random64()), random_length());
      else if ((pick -= mix_compare) < mix_store)
        pair = store_op(pick_source(c, hazard), ew, 4'(random64()), random_length());
      else if ((pick -= mix_store) < mix_network) begin
        target = pick_port_target(c + 10);
        if (target != NO_REG && c + 2 - last_network_edge >= 6 && !port_window(c + 2, target))
          pair = alu_op(chance(50) ? OP_COMPACT : OP_SPLICE, EW_WORD, target, pick_source(c, hazard),
                        pick_source(c, hazard), chance(zero_percent), 4'(random64()), random_length());
      end
      else if ((pick -= mix_network) < mix_other)
        pair = alu_op(other_code(), ew, range(0, 31), range(0, 31), range(0, 31), 0, 4'(random64()), random_length());
      if (after_compare && pair.alu_valid &&
          (is_arith(pair.alu_code) || is_compare(pair.alu_code) || pair.alu_code == OP_ST) &&
          chance(local_percent))
        pair.alu_local = 1;
      if (chance(mac_percent)) begin
        pair = with_mac(pair, 2'(range(0, 2)), pick_target(), pick_source(c, hazard), pick_source(c, hazard),
                        chance(zero_percent), 4'(random64()));
        if (after_compare && chance(local_percent))
          pair.mac_local = 1;
      end
      return pair;
    endfunction

    // network return of a compact or splice
    function void network_return(pair_t pair, longint c);
      if (!pair.alu_valid || !is_network(pair.alu_code))
        return;
      void'(scatter_at(c + (pair.alu_code == OP_SPLICE ? 6 : 5), pair.alu_vd, chance(30) ? 4'(random64()) : 4'hF,
                       edge_word()));
    endfunction

    // one cycle of random traffic
    function void plan_random(int gap_percent);
      longint c;
      pair_t pair;
      int target;
      c = cycle + 1;
      prune();
      if (chance(load_percent)) begin
        target = pick_port_target(c + 5);
        if (target != NO_REG)
          void'(load_at(c, target, chance(70) ? 4'hF : 4'(random64()), chance(80) ? 4'hF : 4'(random64()),
                        edge_word()));
      end
      if (chance(scatter_percent)) begin
        target = pick_port_target(c + 4);
        if (target != NO_REG)
          void'(scatter_at(c + 2, target, 4'(random64()), edge_word()));
      end
      if (chance(gap_percent))
        return;
      pair = random_pair(c);
      if (pair.alu_valid || pair.mac_valid) begin
        plan_pair(pair);
        network_return(pair, c);
      end
    endfunction
  endclass

endpackage

module vxu_lane_tb;
  import vxu_lane_bench_pkg::*;

  localparam real LEAD = 0.03;
  localparam real SKEW = 0.05;
  localparam real WATCHDOG_NS = 100000.0;

  // ports
  logic clk;
  logic core_rst_n;
  logic lane_en;
  logic op_alu_valid;
  logic [5:0] op_alu_code;
  logic [1:0] op_alu_ew;
  logic op_alu_zero;
  logic op_alu_wen;
  logic op_alu_local;
  logic [4:0] op_alu_vd;
  logic [4:0] op_alu_vs1;
  logic [4:0] op_alu_vs2;
  logic op_mac_valid;
  logic [1:0] op_mac_code;
  logic op_mac_zero;
  logic op_mac_local;
  logic [4:0] op_mac_vd;
  logic [4:0] op_mac_vs1;
  logic [4:0] op_mac_vs2;
  logic [3:0] mask_alu;
  logic [3:0] mask_mac;
  logic [3:0] mask_len;
  logic ldw_valid;
  logic [4:0] ldw_vd;
  logic [3:0] ldw_we;
  logic [3:0] ldw_sel;
  logic [3:0] cmp_bits;
  logic [3:0] fault_bits;
  logic [31:0] gather_data;
  logic scat_valid;
  logic [4:0] scat_vd;
  logic [3:0] scat_we;
  logic [31:0] scat_data;
  logic [31:0] ld_data;
  logic [3:0] ld_fault;
  logic [31:0] st_data;
  logic [3:0] st_strb;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  vxu_lane dut (
                .clk(clk),
                .core_rst_n(core_rst_n),
                .lane_en(lane_en),
                .op_alu_valid(op_alu_valid),
                .op_alu_code(op_alu_code),
                .op_alu_ew(op_alu_ew),
                .op_alu_zero(op_alu_zero),
                .op_alu_wen(op_alu_wen),
                .op_alu_local(op_alu_local),
                .op_alu_vd(op_alu_vd),
                .op_alu_vs1(op_alu_vs1),
                .op_alu_vs2(op_alu_vs2),
                .op_mac_valid(op_mac_valid),
                .op_mac_code(op_mac_code),
                .op_mac_zero(op_mac_zero),
                .op_mac_local(op_mac_local),
                .op_mac_vd(op_mac_vd),
                .op_mac_vs1(op_mac_vs1),
                .op_mac_vs2(op_mac_vs2),
                .mask_alu(mask_alu),
                .mask_mac(mask_mac),
                .mask_len(mask_len),
                .ldw_valid(ldw_valid),
                .ldw_vd(ldw_vd),
                .ldw_we(ldw_we),
                .ldw_sel(ldw_sel),
                .cmp_bits(cmp_bits),
                .fault_bits(fault_bits),
                .gather_data(gather_data),
                .scat_valid(scat_valid),
                .scat_vd(scat_vd),
                .scat_we(scat_we),
                .scat_data(scat_data),
                .ld_data(ld_data),
                .ld_fault(ld_fault),
                .st_data(st_data),
                .st_strb(st_strb),
                .scan_en(scan_en),
                .scan_in(scan_in),
                .scan_out(scan_out)
                );

  // clock and sampling point
  real clk_period = 1.176;
  event clk_sample;

  initial begin
    clk = 0;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0 - LEAD);
      -> clk_sample;
      #(LEAD);
      clk = 1;
      #(clk_period / 2.0);
      clk = 0;
    end
  end

  tile_bench bench;
  string test_name;
  int seed;
  bit checking;
  event cycle_driven;
  event run_start;

  initial begin
    real limit;
    limit = WATCHDOG_NS;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    $display("BENCH FAIL watchdog at %0.3f ns, test %s", $realtime, test_name);
    $finish;
  end

  task automatic apply_inputs();
    op_alu_valid = bench.inputs.op.alu_valid;
    op_alu_code = bench.inputs.op.alu_code;
    op_alu_ew = bench.inputs.op.alu_ew;
    op_alu_zero = bench.inputs.op.alu_zero;
    op_alu_wen = bench.inputs.op.alu_wen;
    op_alu_local = bench.inputs.op.alu_local;
    op_alu_vd = bench.inputs.op.alu_vd;
    op_alu_vs1 = bench.inputs.op.alu_vs1;
    op_alu_vs2 = bench.inputs.op.alu_vs2;
    op_mac_valid = bench.inputs.op.mac_valid;
    op_mac_code = bench.inputs.op.mac_code;
    op_mac_zero = bench.inputs.op.mac_zero;
    op_mac_local = bench.inputs.op.mac_local;
    op_mac_vd = bench.inputs.op.mac_vd;
    op_mac_vs1 = bench.inputs.op.mac_vs1;
    op_mac_vs2 = bench.inputs.op.mac_vs2;
    mask_alu = bench.inputs.mask_alu;
    mask_mac = bench.inputs.mask_mac;
    mask_len = bench.inputs.mask_len;
    ld_data = bench.inputs.ld_data;
    ld_fault = bench.inputs.ld_fault;
    {ldw_valid, ldw_vd, ldw_we, ldw_sel} = bench.inputs.load;
    {scat_valid, scat_vd, scat_we, scat_data} = bench.inputs.scatter;
    lane_en = bench.inputs.lane_en;
    core_rst_n = bench.inputs.core_rst_n;
    scan_en = 0;
    scan_in = bench.inputs.scan_in;
  endtask

  // model at each edge, then inputs
  initial begin
    wait (bench != null);
    bench.drive(0);
    apply_inputs();
    forever begin
      @(posedge clk);
      bench.cycle++;
      bench.edge_update(bench.cycle);
      #(SKEW);
      bench.drive(bench.cycle);
      apply_inputs();
      -> cycle_driven;
    end
  end

  always @(clk_sample)
    if (checking)
      bench.check_outputs(bench.cycle, cmp_bits, fault_bits, gather_data, st_data, st_strb);

  // cycle sequencing
  task automatic tick(int count = 1);
    repeat (count)
      @(cycle_driven);
  endtask

  task automatic issue(pair_t pair);
    bench.plan_pair(pair);
    tick();
  endtask

  task automatic random_step(int gap_percent);
    bench.plan_random(gap_percent);
    tick();
  endtask

  task automatic quiesce();
    tick(12);
    bench.prune();
  endtask

  // registers from the load port
  task automatic init_registers();
    for (int r = 0; r < 32; r++) begin
      while (!bench.load_at(bench.cycle + 1, r, 4'hF, 4'hF, bench.edge_word()))
        tick();
      tick();
    end
    tick(6);
    bench.registers_defined = 1;
  endtask

  task automatic store_all();
    for (int r = 0; r < 32; r++)
      issue(bench.store_op(r, EW_BYTE));
  endtask

  task automatic power_on();
    bench.reset_level = 0;
    bench.lane_level = 1;
    tick(4);
    checking = 1;
    tick(2);
    bench.reset_level = 1;
    tick(3);
  endtask

  task automatic run_end();
    tick(8);
    $display("test %s seed %0d: %0d cycles, %0d pairs, %0d stores, %0d gathers, %0d compares, %0d port writes",
             test_name, seed, bench.cycle, bench.pairs_run, bench.stores_run, bench.gathers_run, bench.compares_run,
             bench.port_writes_run);
    $display("%0d output bits checked, %0d mismatches", bench.bits_checked, bench.errors);
    if (bench.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    checking = 0;
    bench = new(seed);
    if (test_name != "alu" && test_name != "mac" && test_name != "compare" && test_name != "store" &&
        test_name != "store_hold" && test_name != "gather" && test_name != "loads" && test_name != "lanes" &&
        test_name != "reset" && test_name != "random") begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end
    power_on();
    -> run_start;
  end

  // arithmetic codes, widths and distances
  initial begin
    int recent[$];
    int vs1;
    int vs2;
    int vd;
    @(run_start);
    if (test_name == "alu") begin
      init_registers();
      recent = '{0, 1, 2};
      for (int round = 0; round < 3; round++)
        for (int code = 0; code < 16; code++)
          for (int ew = 0; ew < 4; ew++)
            for (int zero = 0; zero < 2; zero++) begin
              vs1 = bench.chance(70) ? recent[bench.range(0, 2)] : bench.range(0, 31);
              vs2 = bench.chance(20) ? vs1 : bench.chance(50) ? recent[bench.range(0, 2)] : bench.range(0, 31);
              vd = bench.range(0, WORK_REGS - 1);
              issue(bench.alu_op(6'(code), 2'(ew), vd, vs1, vs2, 1'(zero), 4'(bench.random64()),
                                 bench.random_length()));
              recent.push_front(vd);
              void'(recent.pop_back());
              if (bench.chance(50))
                issue(bench.store_op(vd, 2'(bench.range(0, 3)), 4'(bench.random64()), bench.random_length()));
              if (bench.chance(10)) begin
                quiesce();
                for (int r = WORK_REGS; r < 32; r++) begin
                  void'(bench.load_at(bench.cycle + 1, r, 4'hF, 4'hF, bench.edge_word()));
                  tick();
                end
                quiesce();
              end
            end
      quiesce();
      store_all();
      run_end();
    end
  end

  // accumulator chains and cross-slot results
  initial begin
    int accumulators[$];
    int count;
    pair_t pair;
    @(run_start);
    if (test_name == "mac") begin
      init_registers();
      for (int chain = 0; chain < 40; chain++) begin
        count = bench.range(1, 3);
        accumulators.delete();
        for (int i = 0; i < count; i++)
          accumulators.push_back(bench.range(0, WORK_REGS - 1));
        count = bench.range(3, 9);
        for (int i = 0; i < count; i++) begin
          pair = bench.empty_pair();
          if (bench.chance(50))
            pair = bench.alu_op(6'(bench.range(0, 15)), 2'(bench.range(0, 2)),
                                accumulators[(i + 1) % accumulators.size()], bench.range(WORK_REGS, 31),
                                bench.range(WORK_REGS, 31), bench.chance(50), 4'(bench.random64()), pair.mask_len);
          pair = bench.with_mac(pair, 2'(bench.range(0, 2)), accumulators[i % accumulators.size()],
                                bench.range(WORK_REGS, 31), bench.range(WORK_REGS, 31), bench.chance(40),
                                bench.chance(50) ? 4'hF : 4'(bench.random64()));
          issue(pair);
        end
        tick(2);
        foreach (accumulators[i])
          issue(bench.store_op(accumulators[i]));
      end
      bench.mac_percent = 80;
      bench.span = 8;
      for (int round = 0; round < 1500; round++)
        random_step(10);
      quiesce();
      store_all();
      run_end();
    end
  end

  // compare bits and local predicates
  initial begin
    pair_t pair;
    pair_t compare;
    int width;
    @(run_start);
    if (test_name == "compare") begin
      init_registers();
      for (int round = 0; round < 300; round++) begin
        compare = bench.alu_op(6'(bench.range(OP_CMPEQ, OP_CMPLEU)), 2'(bench.range(0, 3)), 0, bench.range(0, 31),
                               bench.range(0, 31), 0, 4'(bench.random64()), bench.random_length());
        if (bench.chance(20))
          compare.alu_vs2 = compare.alu_vs1;
        issue(compare);
        width = ew_bytes(compare.alu_ew);
        case (bench.range(0, 4))
          0: pair = bench.alu_op(6'(bench.range(0, 15)), compare.alu_ew, bench.range(0, WORK_REGS - 1),
                                 bench.range(0, 31), bench.range(0, 31), bench.chance(50), 4'hF, bench.random_length());
          1: pair = bench.store_op(bench.range(0, 31), bench.chance(70) ? compare.alu_ew : 2'(bench.range(0, 2)), 4'hF,
                                   bench.random_length());
          2: pair = bench.with_mac(bench.empty_pair(), width == 2 ? MAC_MLA16 : 2'(bench.range(0, 1)),
                                   bench.range(0, WORK_REGS - 1), bench.range(0, 31), bench.range(0, 31),
                                   bench.chance(50));
          3: pair = bench.alu_op(6'(bench.range(OP_CMPEQ, OP_CMPLEU)), compare.alu_ew, 0, bench.range(0, 31),
                                 bench.range(0, 31), 0, 4'hF, bench.random_length());
          default: pair = bench.empty_pair();
        endcase
        if (pair.alu_valid)
          pair.alu_local = 1;
        if (pair.mac_valid)
          pair.mac_local = 1;
        if (pair.alu_valid || pair.mac_valid)
          issue(pair);
        else
          tick();
        if (pair.alu_valid && pair.alu_wen)
          issue(bench.store_op(pair.alu_vd));
        if (pair.mac_valid) begin
          tick();
          issue(bench.store_op(pair.mac_vd));
        end
      end
      bench.mix_compare = 40;
      bench.local_percent = 70;
      for (int round = 0; round < 1500; round++)
        random_step(10);
      quiesce();
      store_all();
      run_end();
    end
  end

  // stores behind their producers
  initial begin
    pair_t pair;
    @(run_start);
    if (test_name == "store" || test_name == "store_hold") begin
      bench.store_holds = test_name == "store_hold";
      init_registers();
      for (int round = 0; round < 200; round++) begin
        pair = bench.alu_op(6'(bench.range(0, 15)), 2'(bench.range(0, 2)), bench.range(0, WORK_REGS - 1),
                            bench.range(0, 31), bench.range(0, 31), bench.chance(50), 4'(bench.random64()),
                            bench.random_length());
        issue(pair);
        for (int distance = 1; distance <= 3; distance++)
          if (bench.chance(60))
            issue(bench.store_op(pair.alu_vd, 2'(bench.range(0, 3)), 4'(bench.random64()), bench.random_length()));
          else
            tick();
      end
      bench.mix_store = 25;
      bench.mix_empty = 25;
      bench.mix_other = 15;
      for (int round = 0; round < 1500; round++)
        random_step(20);
      quiesce();
      store_all();
      run_end();
    end
  end

  // gather register loads and holds
  initial begin
    pair_t pair;
    int source;
    int count;
    @(run_start);
    if (test_name == "gather") begin
      init_registers();
      for (int round = 0; round < 100; round++) begin
        source = bench.range(0, WORK_REGS - 1);
        pair = bench.alu_op(6'(bench.range(0, 15)), 2'(bench.range(0, 2)), source, bench.source_for_next(),
                            bench.source_for_next(), bench.chance(50), 4'(bench.random64()), bench.random_length());
        issue(bench.fit(pair, bench.cycle + 1));
        tick(bench.range(0, 2));
        bench.prune();
        pair = bench.alu_op(bench.chance(50) ? OP_COMPACT : OP_SPLICE, EW_WORD, bench.range(WORK_REGS, 31), source,
                            bench.range(0, WORK_REGS - 1), bench.chance(50), 4'(bench.random64()),
                            bench.random_length());
        while (bench.port_window(bench.cycle + 3, pair.alu_vd) ||
               bench.port_target_busy(pair.alu_vd, bench.cycle + 10) ||
               bench.cycle + 3 - bench.last_network_edge < 6)
          tick();
        issue(pair);
        bench.network_return(pair, bench.cycle);
        count = bench.range(3, 12);
        for (int i = 0; i < count; i++) begin
          case (bench.range(0, 5))
            0: pair = bench.alu_op(6'(bench.range(0, OP_CMPLEU)), 2'(bench.range(0, 3)), bench.range(0, WORK_REGS - 1),
                                   bench.source_for_next(), bench.source_for_next(), bench.chance(50),
                                   4'(bench.random64()), bench.random_length());
            1: pair = bench.store_op(bench.source_for_next(), 2'(bench.range(0, 3)), 4'(bench.random64()),
                                     bench.random_length());
            2: pair = bench.alu_op(bench.other_code(), 2'(bench.range(0, 3)), bench.range(0, 31), bench.range(0, 31),
                                   bench.range(0, 31));
            3: pair = bench.with_mac(bench.empty_pair(), 2'(bench.range(0, 2)), bench.range(0, WORK_REGS - 1),
                                     bench.source_for_next(), bench.source_for_next());
            default: pair = bench.empty_pair();
          endcase
          if (pair.alu_valid || pair.mac_valid)
            issue(bench.fit(pair, bench.cycle + 1));
          else
            tick();
          bench.prune();
        end
      end
      bench.mix_network = 25;
      bench.mix_other = 10;
      bench.mix_empty = 20;
      for (int round = 0; round < 1500; round++)
        random_step(15);
      quiesce();
      store_all();
      run_end();
    end
  end

  // load and scatter writes
  initial begin
    int target;
    int other;
    @(run_start);
    if (test_name == "loads") begin
      init_registers();

      // first reader behind each write
      for (int round = 0; round < 150; round++) begin
        bench.prune();
        target = bench.pick_port_target(bench.cycle + 6);
        if (target == NO_REG) begin
          tick();
          continue;
        end
        void'(bench.load_at(bench.cycle + 1, target, 4'(bench.random64()) | (bench.chance(50) ? 4'hF : 4'h0),
                            4'(bench.random64()), bench.edge_word()));
        if (bench.chance(50)) begin
          tick(4);
          issue(bench.store_op(target));
        end
        else
          tick();
      end
      quiesce();

      for (int round = 0; round < 150; round++) begin
        bench.prune();
        target = bench.pick_port_target(bench.cycle + 6);
        if (target != NO_REG &&
            bench.load_at(bench.cycle + 1, target, 4'(bench.random64()), 4'(bench.random64()), bench.edge_word())) begin
          other = bench.pick_port_target(bench.cycle + 6);
          if (other != NO_REG && other != target)
            void'(bench.scatter_at(bench.cycle + 4, other, 4'(bench.random64()), bench.edge_word()));
        end
        tick();
      end
      quiesce();
      store_all();

      bench.load_percent = 60;
      bench.scatter_percent = 20;
      for (int round = 0; round < 1200; round++)
        random_step(15);
      quiesce();
      store_all();
      run_end();
    end
  end

  // disabled lane
  initial begin
    pair_t pair;
    longint stop;
    @(run_start);
    if (test_name == "lanes") begin
      init_registers();
      for (int round = 0; round < 8; round++) begin
        for (int i = 0; i < 80; i++)
          random_step(15);
        quiesce();
        issue(bench.alu_op(OP_COMPACT, EW_WORD, bench.range(WORK_REGS, 31), bench.range(0, 31), 0));
        tick(8);
        issue(bench.store_op(bench.range(0, 31), 2'(bench.range(0, 2)), 4'(bench.random64())));
        tick(6);

        // ld_fault holds still around each change, so the edge at which the lane clock stops does not matter
        bench.fault_held = 4'(bench.random64());
        bench.fault_hold = 1;
        bench.lane_level = 0;
        tick(3);
        bench.fault_hold = 0;

        // operations and port writes that a disabled lane must ignore
        stop = bench.cycle + 20 + bench.range(0, 20);
        while (bench.cycle < stop) begin
          pair = bench.empty_pair();
          if (bench.chance(70)) begin
            pair = bench.alu_op(6'(bench.range(0, OP_CMPLEU)), 2'(bench.range(0, 2)), bench.range(0, 31),
                                bench.range(0, 31), bench.range(0, 31), bench.chance(50));
            if (bench.chance(30)) begin
              pair.alu_code = bench.chance(50) ? OP_COMPACT : OP_ST;
              pair.alu_wen = 0;
            end
            if (bench.chance(50))
              pair = bench.with_mac(pair, 2'(bench.range(0, 2)), bench.range(0, 31), bench.range(0, 31),
                                    bench.range(0, 31), bench.chance(50));
          end
          bench.pair_plan[bench.cycle + 1] = pair;
          if (bench.chance(40))
            bench.write_plan[bench.cycle + 1] = {1'b1, 5'(bench.range(0, 31)), 4'(bench.random64()),
                                                 4'(bench.random64())};
          if (bench.chance(30))
            bench.scatter_plan[bench.cycle + 1] = {1'b1, 5'(bench.range(0, 31)), 4'(bench.random64()),
                                                   32'(bench.random64())};
          tick();
        end
        tick(2);
        bench.fault_held = 4'(bench.random64());
        bench.fault_hold = 1;
        tick(2);
        bench.lane_level = 1;
        tick(3);
        bench.fault_hold = 0;
        tick();
        bench.last_network_edge = -100;
        store_all();
      end
      run_end();
    end
  end

  // core reset in mid-traffic
  initial begin
    longint release_cycle;
    int count;
    int loaded;
    int scattered;
    @(run_start);
    if (test_name == "reset") begin
      init_registers();
      for (int round = 0; round < 10; round++) begin
        count = bench.range(20, 120);
        for (int i = 0; i < count; i++)
          random_step(10);

        bench.reset_level = 0;
        bench.mix_network = 0;
        count = bench.range(4, 9);
        for (int i = 0; i < count; i++) begin
          if (bench.chance(70) && !bench.write_plan.exists(bench.cycle + 1))
            bench.write_plan[bench.cycle + 1] = {1'b1, 5'(bench.range(0, 31)), 4'(bench.random64()) | 4'h1,
                                                 4'(bench.random64())};
          random_step(10);
        end
        bench.mix_network = 5;

        // core_rst_n rises in release_cycle and the tile's reset register one edge later
        bench.prune();
        release_cycle = bench.cycle + 3;
        loaded = bench.pick_port_target(release_cycle + 3);
        if (loaded != NO_REG &&
            !bench.load_at(release_cycle - 2, loaded, 4'hF, 4'(bench.random64()), bench.edge_word()))
          loaded = NO_REG;
        tick(2);
        bench.pair_plan[release_cycle] = bench.alu_op(6'(bench.range(OP_CMPEQ, OP_CMPLEU)), 2'(bench.range(0, 3)),
                                                      bench.range(2, WORK_REGS - 1), bench.range(0, 31),
                                                      bench.range(0, 31), 1, 4'(bench.random64()));
        bench.reset_level = 1;
        tick();

        // every port in the first cycle out of reset
        scattered = bench.pick_port_target(release_cycle + 3);
        if (scattered != NO_REG &&
            !bench.scatter_at(release_cycle + 1, scattered, 4'(bench.random64()), bench.edge_word()))
          scattered = NO_REG;
        bench.last_network_edge = -100;
        issue(bench.alu_op(OP_SUB, 2'(bench.range(0, 3)), 1, 1, 1));
        issue(bench.alu_op(OP_COMPACT, EW_WORD, bench.range(0, WORK_REGS - 1), 1, 0));
        issue(bench.store_op(1, 2'(bench.range(0, 3)), 4'(bench.random64())));
        issue(bench.alu_op(OP_CMPEQ, 2'(bench.range(0, 3)), 0, 1, 1, 0, 4'(bench.random64())));
        if (loaded != NO_REG)
          issue(bench.store_op(loaded));
        if (scattered != NO_REG)
          issue(bench.store_op(scattered));
        quiesce();
        store_all();
        init_registers();
      end
      for (int i = 0; i < 200; i++)
        random_step(10);
      quiesce();
      store_all();
      run_end();
    end
  end

  // mixed traffic
  initial begin
    int length;
    int gap_percent;
    @(run_start);
    if (test_name == "random") begin
      if (!$value$plusargs("pairs=%d", length))
        length = 6000;
      if (!$value$plusargs("gaps=%d", gap_percent))
        gap_percent = 15;
      init_registers();
      for (int i = 0; i < length; i++)
        random_step(gap_percent);
      quiesce();
      store_all();
      run_end();
    end
  end

endmodule
