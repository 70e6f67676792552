`timescale 1ns/1ps

package vxu_bench_pkg;
  import vxu_model_pkg::*;

  typedef struct packed {
    vector_t data;
    bytes_t data_known;
    bytes_t strobe;
    bytes_t strobe_known;
    int pair;
  } store_expect_t;

  typedef struct packed {
    logic [6:0] value;
    logic known;
    int pair;
  } count_expect_t;

  typedef struct packed {
    logic [3:0] tag;
    int pair;
  } issue_expect_t;

  typedef struct packed {
    logic fault;
    logic known;
    int pair;
  } completion_expect_t;

  typedef struct packed {
    logic [3:0] tag;
    vector_t data;
    bytes_t flags;
    longint due;
    int pair;
  } load_return_t;

  typedef struct packed {
    logic [3:0] tag;
    logic expect_drop;
  } junk_t;

  // expected port activity, in order, and the load-store unit's view of the load queue
  class scoreboard;
    vxu_model model;
    store_expect_t expect_stores[$];
    count_expect_t expect_counts[$];
    issue_expect_t expect_issues[$];
    completion_expect_t expect_completions[$];
    load_return_t lsu_accepted[$];
    load_return_t lsu_reported[$];
    junk_t junk_requests[$];
    logic [3:0] stale_tags[$];
    int drops_expected;
    int drops_seen;
    int pair_count;
    int alu_ops;
    int mac_ops;
    longint last_accept_cycle;

    function new(vxu_model model_handle);
      model = model_handle;
      drops_expected = 0;
      drops_seen = 0;
      pair_count = 0;
      alu_ops = 0;
      mac_ops = 0;
      last_accept_cycle = 0;
    endfunction

    // model step for an accepted pair
    function void accept(logic [95:0] op, logic [63:0] a, logic [63:0] b, vector_t data, bytes_t flags,
                         longint cycle);
      events_t events;
      alu_slot_t alu;
      mac_slot_t mac_slot;
      load_return_t entry;
      bit listed;
      events = model.execute(op, a, b, data, flags);
      alu = alu_slot_t'(op[47:0]);
      mac_slot = mac_slot_t'(op[95:48]);
      pair_count++;
      last_accept_cycle = cycle;
      listed = alu_listed(alu.op);
      if (alu.valid && listed)
        alu_ops++;
      if (mac_slot.valid && mac_slot.op != 2'd3)
        mac_ops++;
      if (events.store)
        expect_stores.push_back({events.store_data, events.store_data_known, events.store_strobe,
                                 events.store_strobe_known, pair_count});
      if (events.count)
        expect_counts.push_back({events.count_value, events.count_known, pair_count});
      if (events.load) begin
        expect_issues.push_back({events.load_tag, pair_count});
        expect_completions.push_back({events.load_fault, events.load_known, pair_count});
        entry.tag = events.load_tag;
        entry.data = data;
        entry.flags = flags;
        entry.due = 0;
        entry.pair = pair_count;
        lsu_accepted.push_back(entry);
      end
    endfunction

    // a core reset drops everything in flight, and loads still out become stale
    function void core_reset();
      model.reset_core();
      foreach (lsu_accepted[i])
        stale_tags.push_back(lsu_accepted[i].tag);
      foreach (lsu_reported[i])
        stale_tags.push_back(lsu_reported[i].tag);
      expect_stores.delete();
      expect_counts.delete();
      expect_issues.delete();
      expect_completions.delete();
      lsu_accepted.delete();
      lsu_reported.delete();
      drops_expected = 0;
      drops_seen = 0;
    endfunction

    function int outstanding();
      return expect_stores.size() + expect_counts.size() + expect_issues.size() + expect_completions.size() +
             lsu_accepted.size() + lsu_reported.size() + junk_requests.size();
    endfunction

    // a junk return must not match the load that will be oldest when it is compared
    function bit junk_tag_allowed(logic [3:0] tag);
      bit allowed;
      allowed = 1;
      if (lsu_reported.size() > 0)
        allowed = tag != lsu_reported[0].tag;
      else
        foreach (lsu_accepted[i])
          if (lsu_accepted[i].tag == tag)
            allowed = 0;
      return allowed;
    endfunction
  endclass

endpackage

module vxu_tb;
  import vxu_model_pkg::*;
  import vxu_bench_pkg::*;

  localparam int SCAN_CHAINS = vxu_pkg::SCAN_CHAINS;
  localparam real FCLK_PERIOD = 2.5;
  localparam real FCLK_PHASE = 0.41;
  localparam real LEAD = 0.03;
  localparam real SKEW = 0.05;
  localparam real WATCHDOG_NS = 60000.0;
  localparam int STALL_LIMIT = 4000;
  localparam int ERROR_LIMIT = 20;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'd2;

  localparam logic [31:0] REG_ID = 32'h00;
  localparam logic [31:0] REG_SCRATCH = 32'h04;
  localparam logic [31:0] REG_LANE_EN = 32'h08;
  localparam logic [31:0] REG_CTRL_STATUS = 32'h0C;
  localparam logic [31:0] REG_LENGTH = 32'h10;
  localparam logic [31:0] REG_FFR_LO = 32'h14;
  localparam logic [31:0] REG_FFR_HI = 32'h18;
  localparam logic [31:0] ID_VALUE = {16'h5658, 16'(LANES)};

  // ports
  logic clk;
  logic rst_n;
  logic iss_valid;
  logic iss_ready;
  logic [95:0] iss_op;
  logic [63:0] iss_scalar_a;
  logic [63:0] iss_scalar_b;
  logic sts_valid;
  logic [15:0] sts_data;
  logic ld_valid;
  logic [3:0] ld_tag;
  logic [VLEN-1:0] ld_data;
  logic [VBYTES-1:0] ld_fault;
  logic st_valid;
  logic [VLEN-1:0] st_data;
  logic [VBYTES-1:0] st_strb;
  logic fclk;
  logic frst_n;
  logic hsel;
  logic [31:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic hmastlock;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en;
  logic scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // single slave on the bus, unless a test plays another slave's wait states
  logic other_slave_wait;

  assign hready = hreadyout & !other_slave_wait;

  vxu dut (
    .clk(clk),
    .rst_n(rst_n),
    .iss_valid(iss_valid),
    .iss_ready(iss_ready),
    .iss_op(iss_op),
    .iss_scalar_a(iss_scalar_a),
    .iss_scalar_b(iss_scalar_b),
    .sts_valid(sts_valid),
    .sts_data(sts_data),
    .ld_valid(ld_valid),
    .ld_tag(ld_tag),
    .ld_data(ld_data),
    .ld_fault(ld_fault),
    .st_valid(st_valid),
    .st_data(st_data),
    .st_strb(st_strb),
    .fclk(fclk),
    .frst_n(frst_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, with a sampling point just before each rising edge
  real clk_period = 1.176;
  event clk_sample;
  event fclk_sample;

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

  initial begin
    fclk = 0;
    #(FCLK_PHASE);
    forever begin
      #(FCLK_PERIOD / 2.0 - LEAD);
      -> fclk_sample;
      #(LEAD);
      fclk = 1;
      #(FCLK_PERIOD / 2.0);
      fclk = 0;
    end
  end

  // bench state
  vxu_model model;
  scoreboard board;
  prng rng;
  string test_name;
  int seed;
  int errors;
  longint cycle;
  bit monitor_on;
  bit noise;
  bit trace;

  // load-store unit behaviour
  int lsu_delay_min;
  int lsu_delay_max;
  bit lsu_hold;
  bit lsu_blocked;
  int lsu_junk_percent;

  bit expect_at_once;
  int stores_seen;
  int bytes_compared;
  int bytes_unknown;
  int counts_seen;
  int completions_seen;

  // ahb state
  bit ahb_aborted;
  int ahb_waits;

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d mismatches", errors);
      $finish;
    end
  endfunction

  initial begin
    real limit;
    limit = WATCHDOG_NS;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    $display("BENCH FAIL watchdog at %0.3f ns, test %s", $realtime, test_name);
    $finish;
  end

  // operation builders
  function automatic logic [47:0] alu_slot(logic [5:0] code, logic [1:0] ew, logic [4:0] vd, logic [4:0] vs1,
                                           logic [4:0] vs2, logic zero, logic pred, logic [3:0] pg, logic [3:0] pd,
                                           logic [3:0] tag);
    alu_slot_t slot;
    slot = '0;
    slot.valid = 1;
    slot.op = code;
    slot.ew = ew;
    slot.vd = vd;
    slot.vs1 = vs1;
    slot.vs2 = vs2;
    slot.zero = zero;
    slot.pred = pred;
    slot.pg = pg;
    slot.pd = pd;
    slot.tag = tag;
    return slot;
  endfunction

  function automatic logic [47:0] arith(logic [5:0] code, logic [1:0] ew, logic [4:0] vd, logic [4:0] vs1,
                                        logic [4:0] vs2, logic zero = 0, logic pred = 0, logic [3:0] pg = 0);
    return alu_slot(code, ew, vd, vs1, vs2, zero, pred, pg, 0, 0);
  endfunction

  function automatic logic [47:0] compare(logic [5:0] code, logic [1:0] ew, logic [3:0] pd, logic [4:0] vs1,
                                          logic [4:0] vs2, logic pred = 0, logic [3:0] pg = 0);
    return alu_slot(code, ew, 0, vs1, vs2, 0, pred, pg, pd, 0);
  endfunction

  function automatic logic [47:0] load(logic [4:0] vd, logic [3:0] tag, logic [1:0] ew = EW_BYTE, logic zero = 1,
                                       logic pred = 0, logic [3:0] pg = 0, logic first_fault = 0);
    return alu_slot(first_fault ? ALU_LDFF : ALU_LD, ew, vd, 0, 0, zero, pred, pg, 0, tag);
  endfunction

  function automatic logic [47:0] store(logic [4:0] vs1, logic [1:0] ew = EW_BYTE, logic pred = 0, logic [3:0] pg = 0);
    return alu_slot(ALU_ST, ew, 0, vs1, 0, 0, pred, pg, 0, 0);
  endfunction

  function automatic logic [47:0] setlen(logic [1:0] ew);
    return alu_slot(ALU_SETLEN, ew, 0, 0, 0, 0, 0, 0, 0, 0);
  endfunction

  function automatic logic [47:0] whilelt(logic [3:0] pd, logic [1:0] ew);
    return alu_slot(ALU_WHILELT, ew, 0, 0, 0, 0, 0, 0, pd, 0);
  endfunction

  function automatic logic [47:0] pcnt(logic [1:0] ew, logic pred = 0, logic [3:0] pg = 0);
    return alu_slot(ALU_PCNT, ew, 0, 0, 0, 0, pred, pg, 0, 0);
  endfunction

  function automatic logic [47:0] compact(logic [4:0] vd, logic [4:0] vs1, logic zero = 0, logic pred = 0,
                                          logic [3:0] pg = 0);
    return alu_slot(ALU_COMPACT, EW_WORD, vd, vs1, 0, zero, pred, pg, 0, 0);
  endfunction

  function automatic logic [47:0] splice(logic [4:0] vd, logic [4:0] vs1, logic [4:0] vs2, logic zero = 0,
                                         logic pred = 0, logic [3:0] pg = 0);
    return alu_slot(ALU_SPLICE, EW_WORD, vd, vs1, vs2, zero, pred, pg, 0, 0);
  endfunction

  function automatic logic [47:0] rdffr(logic [3:0] pd);
    return alu_slot(ALU_RDFFR, EW_BYTE, 0, 0, 0, 0, 0, 0, pd, 0);
  endfunction

  function automatic logic [47:0] setffr();
    return alu_slot(ALU_SETFFR, EW_BYTE, 0, 0, 0, 0, 0, 0, 0, 0);
  endfunction

  function automatic logic [47:0] mac(logic [1:0] code, logic [4:0] vd, logic [4:0] vs1, logic [4:0] vs2,
                                      logic zero = 0, logic pred = 0, logic [3:0] pg = 0);
    mac_slot_t slot;
    slot = '0;
    slot.valid = 1;
    slot.op = code;
    slot.vd = vd;
    slot.vs1 = vs1;
    slot.vs2 = vs2;
    slot.zero = zero;
    slot.pred = pred;
    slot.pg = pg;
    return slot;
  endfunction

  localparam logic [47:0] NONE = 48'h0;

  // cycle tasks
  task automatic next_cycle();
    @(posedge clk);
    #(SKEW);
  endtask

  task automatic next_fcycle();
    @(posedge fclk);
    #(SKEW);
  endtask

  task automatic idle_inputs();
    iss_valid = 0;
    if (noise) begin
      iss_op = {rng.next(), rng.next()};
      iss_scalar_a = rng.next();
      iss_scalar_b = rng.next();
    end
  endtask

  task automatic gap(int count);
    idle_inputs();
    repeat (count)
      next_cycle();
  endtask

  // issue driver: the scheduler side of the issue channel
  typedef struct packed {
    logic [95:0] op;
    logic [63:0] a;
    logic [63:0] b;
    vector_t data;
    bytes_t flags;
  } pair_request_t;

  pair_request_t pair_requests[$];
  real clk_edge_time;
  real last_accept_time;

  always @(posedge clk)
    clk_edge_time = $realtime;

  function automatic bit at_drive_point();
    return $realtime - clk_edge_time > SKEW - 0.001 && $realtime - clk_edge_time < SKEW + 0.001;
  endfunction

  initial begin
    pair_request_t request;
    int waited;
    bit aligned;
    forever begin
      wait (pair_requests.size() > 0);
      aligned = at_drive_point();
      if (!aligned)
        next_cycle();
      request = pair_requests[0];
      iss_valid = 1;
      iss_op = request.op;
      iss_scalar_a = request.a;
      iss_scalar_b = request.b;
      waited = 0;
      forever begin
        @(clk_sample);
        if (rst_n && iss_ready)
          break;
        waited++;
        if (waited > STALL_LIMIT) begin
          fail($sformatf("pair %0d not accepted after %0d cycles (op %h)", board.pair_count + 1, waited, request.op));
          $display("BENCH FAIL issue stalled");
          $finish;
        end
      end
      if (expect_at_once && waited != 0)
        fail($sformatf("first pair after reset accepted %0d cycles late", waited));
      expect_at_once = 0;
      if (trace)
        $display("pair %0d at cycle %0d: op %h a %h b %h", board.pair_count + 1, cycle, request.op, request.a,
                 request.b);
      board.accept(request.op, request.a, request.b, request.data, request.flags, cycle);
      last_accept_time = $realtime;
      void'(pair_requests.pop_front());
      @(posedge clk);
      #(SKEW / 2.0);
      if (pair_requests.size() == 0)
        idle_inputs();
      #(SKEW / 2.0);
    end
  end

  // offer a pair and return at the drive point after its transfer
  task automatic send_pair(logic [95:0] op, logic [63:0] a, logic [63:0] b, vector_t data, bytes_t flags);
    pair_requests.push_back({op, a, b, data, flags});
    wait (pair_requests.size() == 0);
    next_cycle();
  endtask

  task automatic send(logic [47:0] alu, logic [47:0] mac_part = NONE);
    send_pair({mac_part, alu}, 0, 0, '0, '0);
  endtask

  task automatic send_scalars(logic [47:0] alu, logic [47:0] mac_part, logic [63:0] a, logic [63:0] b);
    send_pair({mac_part, alu}, a, b, '0, '0);
  endtask

  task automatic send_load(logic [47:0] alu, logic [47:0] mac_part, vector_t data, bytes_t flags);
    send_pair({mac_part, alu}, 0, 0, data, flags);
  endtask

  task automatic send_setlen(int bytes);
    send_scalars(setlen(EW_BYTE), NONE, 64'(bytes), 0);
  endtask

  // port monitor, on the values just before each clk edge
  function automatic string byte_diff(vector_t expected, vector_t seen, bytes_t check);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int b = 0; b < VBYTES && shown < 6; b++)
      if (check[b] && expected[8*b +: 8] != seen[8*b +: 8]) begin
        text = {text, $sformatf(" byte %0d exp %h seen %h", b, expected[8*b +: 8], seen[8*b +: 8])};
        shown++;
      end
    return text;
  endfunction

  function automatic void check_store();
    store_expect_t expected;
    bytes_t strobe_bad;
    bytes_t data_check;
    bytes_t data_bad;
    if (board.expect_stores.size() == 0) begin
      fail($sformatf("unexpected store, strobes %h", st_strb));
      return;
    end
    expected = board.expect_stores.pop_front();
    strobe_bad = (st_strb ^ expected.strobe) & expected.strobe_known;
    data_check = expected.strobe & expected.strobe_known & expected.data_known;
    stores_seen++;
    bytes_compared += $countones(data_check);
    bytes_unknown += $countones(expected.strobe & ~(expected.strobe_known & expected.data_known));
    data_bad = '0;
    for (int b = 0; b < VBYTES; b++)
      if (data_check[b] && st_data[8*b +: 8] != expected.data[8*b +: 8])
        data_bad[b] = 1;
    if (strobe_bad != 0)
      fail($sformatf("store of pair %0d: strobes exp %h seen %h", expected.pair, expected.strobe, st_strb));
    if (data_bad != 0)
      fail($sformatf("store of pair %0d: data%s", expected.pair, byte_diff(expected.data, st_data, data_check)));
  endfunction

  function automatic void check_status();
    logic any_event;
    count_expect_t count;
    issue_expect_t issue;
    completion_expect_t completion;
    any_event = sts_data[7] | sts_data[8] | sts_data[13] | sts_data[14] | sts_data[15];
    if (sts_valid && !any_event)
      fail($sformatf("sts_valid with no event, status %h", sts_data));
    if (!sts_valid && sts_data !== 16'h0 && cycles_in_run > 4)
      fail($sformatf("status %h without sts_valid", sts_data));
    if (!sts_valid)
      return;
    if (!sts_data[7] && sts_data[6:0] != 7'h0)
      fail($sformatf("count bits set without count_valid, status %h", sts_data));
    if (!sts_data[8] && sts_data[12:9] != 4'h0)
      fail($sformatf("issue tag bits set without ld_issued, status %h", sts_data));
    if (sts_data[7]) begin
      if (board.expect_counts.size() == 0)
        fail($sformatf("unexpected count %0d", sts_data[6:0]));
      else begin
        count = board.expect_counts.pop_front();
        counts_seen++;
        if (count.known && count.value != sts_data[6:0])
          fail($sformatf("count of pair %0d: exp %0d seen %0d", count.pair, count.value, sts_data[6:0]));
      end
    end
    if (sts_data[8]) begin
      issue_reports++;
      last_issue_report_time = $realtime;
      if (board.expect_issues.size() == 0)
        fail($sformatf("unexpected load issue, tag %0d", sts_data[12:9]));
      else begin
        issue = board.expect_issues.pop_front();
        if (issue.tag != sts_data[12:9])
          fail($sformatf("load issue of pair %0d: tag exp %0d seen %0d", issue.pair, issue.tag, sts_data[12:9]));
      end
    end
    if (sts_data[13] && sts_data[14])
      fail("load done and load fault in one cycle");
    else if (sts_data[13] || sts_data[14]) begin
      if (board.expect_completions.size() == 0)
        fail($sformatf("unexpected load completion, status %h", sts_data));
      else begin
        completion = board.expect_completions.pop_front();
        completions_seen++;
        if (completion.known && completion.fault != sts_data[14])
          fail($sformatf("load of pair %0d: exp %s seen %s", completion.pair, completion.fault ? "fault" : "done",
                         sts_data[14] ? "fault" : "done"));
      end
    end
    if (sts_data[15])
      board.drops_seen++;
  endfunction

  // edges since the core left reset
  int cycles_in_run;
  int issue_reports;
  real last_issue_report_time;

  always @(clk_sample) begin
    cycle++;
    cycles_in_run = rst_n ? cycles_in_run + 1 : 0;
    if (monitor_on) begin
      if (!rst_n) begin
        if (iss_ready !== 1'b0 || sts_valid !== 1'b0 || st_valid !== 1'b0)
          fail($sformatf("in core reset: iss_ready %b sts_valid %b st_valid %b", iss_ready, sts_valid, st_valid));
        if (sts_data !== 16'h0)
          fail($sformatf("in core reset: status %h", sts_data));
      end
      else begin
        if (st_valid)
          check_store();
        check_status();
      end
    end
  end

  always @(fclk_sample)
    if (monitor_on && !frst_n && hreadyout !== 1'b0)
      fail("hreadyout high in fabric reset");

  // registered outputs hold still between edges unless their reset asserts
  int core_reset_changes;
  int fabric_reset_changes;
  logic [18:0] core_outputs;
  logic [33:0] fabric_outputs;
  int core_mark;
  int fabric_mark;

  always @(rst_n)
    core_reset_changes++;

  always @(frst_n)
    fabric_reset_changes++;

  always @(posedge clk) begin
    #(0.01);
    core_outputs = {iss_ready, sts_valid, st_valid, sts_data};
    core_mark = core_reset_changes;
  end

  always @(clk_sample)
    if (monitor_on && rst_n && core_mark == core_reset_changes &&
        core_outputs != {iss_ready, sts_valid, st_valid, sts_data})
      fail($sformatf("issue or status outputs changed between edges: %h then %h", core_outputs,
                     {iss_ready, sts_valid, st_valid, sts_data}));

  always @(posedge fclk) begin
    #(0.01);
    fabric_outputs = {hreadyout, hresp, hrdata};
    fabric_mark = fabric_reset_changes;
  end

  always @(fclk_sample)
    if (monitor_on && frst_n && fabric_mark == fabric_reset_changes && fabric_outputs != {hreadyout, hresp, hrdata})
      fail($sformatf("ahb outputs changed between edges: %h then %h", fabric_outputs, {hreadyout, hresp, hrdata}));

  // load-store unit, returns in issue order after the issue report
  function automatic logic [3:0] pick_junk_tag();
    logic [3:0] tag;
    do
      tag = 4'(rng.next());
    while (!board.junk_tag_allowed(tag));
    return tag;
  endfunction

  task automatic drive_return(logic [3:0] tag, vector_t data, bytes_t flags);
    ld_valid = 1;
    ld_tag = tag;
    ld_data = data;
    ld_fault = flags;
  endtask

  task automatic lsu_step();
    load_return_t entry;
    junk_t junk;
    ld_valid = 0;
    if (noise) begin
      ld_tag = 4'(rng.next());
      ld_data = rng.vector();
      ld_fault = rng.bytes();
    end
    if (!rst_n) begin
      if (board.junk_requests.size() > 0) begin
        junk = board.junk_requests.pop_front();
        drive_return(junk.tag, rng.vector(), rng.bytes());
      end
      return;
    end
    if (sts_valid && sts_data[8] && board.lsu_accepted.size() > 0) begin
      entry = board.lsu_accepted.pop_front();
      entry.due = cycle + longint'(rng.range(lsu_delay_min, lsu_delay_max));
      board.lsu_reported.push_back(entry);
    end
    if (lsu_blocked)
      return;
    if (board.junk_requests.size() > 0) begin
      junk = board.junk_requests.pop_front();
      if (junk.expect_drop && !board.junk_tag_allowed(junk.tag))
        fail($sformatf("bench: junk tag %0d could match a load", junk.tag));
      drive_return(junk.tag, rng.vector(), rng.bytes());
      if (junk.expect_drop)
        board.drops_expected++;
      return;
    end
    if (lsu_junk_percent > 0 && rng.chance(lsu_junk_percent)) begin
      drive_return(pick_junk_tag(), rng.vector(), rng.bytes());
      board.drops_expected++;
      return;
    end
    if (!lsu_hold && board.lsu_reported.size() > 0 && board.lsu_reported[0].due <= cycle) begin
      entry = board.lsu_reported.pop_front();
      drive_return(entry.tag, entry.data, entry.flags);
    end
  endtask

  initial begin
    ld_valid = 0;
    ld_tag = 0;
    ld_data = '0;
    ld_fault = '0;
    forever begin
      next_cycle();
      lsu_step();
    end
  end

  task automatic junk(logic [3:0] tag, bit expect_drop = 1);
    board.junk_requests.push_back({tag, expect_drop});
  endtask

  // wait until every expected event has been seen, then a few quiet cycles
  task automatic drain(int quiet = 12);
    int waited;
    int junk_percent;
    junk_percent = lsu_junk_percent;
    lsu_junk_percent = 0;
    idle_inputs();
    waited = 0;
    while (board.outstanding() > 0) begin
      next_cycle();
      waited++;
      if (waited > STALL_LIMIT) begin
        fail($sformatf("drain: %0d stores %0d counts %0d issues %0d completions outstanding", board.expect_stores.size(),
                       board.expect_counts.size(), board.expect_issues.size(), board.expect_completions.size()));
        $display("BENCH FAIL drain stalled");
        $finish;
      end
    end
    repeat (quiet)
      next_cycle();
    if (board.drops_seen != board.drops_expected)
      fail($sformatf("dropped returns: exp %0d seen %0d", board.drops_expected, board.drops_seen));
    lsu_junk_percent = junk_percent;
  endtask

  // two core-register transfers back to back, the second address phase in the first one's data phase
  task automatic core_pair(bit first_write, logic [31:0] first_addr, logic [31:0] first_data,
                           logic [31:0] first_expected, logic [31:0] second_addr, logic [31:0] second_expected);
    int waits;
    next_fcycle();
    hsel = 1;
    haddr = first_addr;
    htrans = HTRANS_NONSEQ;
    hwrite = first_write;
    hsize = HSIZE_WORD;
    @(fclk_sample);
    if (!hready)
      fail("core pair: first address phase not accepted at once");
    next_fcycle();
    haddr = second_addr;
    hwrite = 0;
    hwdata = first_data;
    waits = 0;
    do begin
      @(fclk_sample);
      waits++;
    end while (!hreadyout && waits < 200);
    if (!hreadyout || hresp)
      fail($sformatf("core pair: transfer at %h not completed with okay", first_addr));
    else if (!first_write && hrdata != first_expected)
      fail($sformatf("core pair: read of %h exp %h seen %h", first_addr, first_expected, hrdata));
    next_fcycle();
    hsel = 0;
    htrans = HTRANS_IDLE;
    haddr = 32'h0;
    hwdata = 32'h0;
    waits = 0;
    do begin
      @(fclk_sample);
      waits++;
    end while (!hreadyout && waits < 200);
    if (!hreadyout || hresp)
      fail($sformatf("core pair: transfer at %h behind %h not completed with okay", second_addr, first_addr));
    else if (hrdata != second_expected)
      fail($sformatf("core pair: read of %h behind %h exp %h seen %h", second_addr, first_addr, second_expected,
                     hrdata));
    next_fcycle();
  endtask

  // reads driven straight onto the bus, each address phase gaps[i] idle fclk cycles after the end of the one before
  task automatic read_chain(logic [31:0] addresses[$], int gaps[$], logic [31:0] expected[$]);
    int waits;
    bit pipelined;
    next_fcycle();
    hsel = 1;
    haddr = addresses[0];
    htrans = HTRANS_NONSEQ;
    hwrite = 0;
    hsize = HSIZE_WORD;
    @(fclk_sample);
    if (!hready)
      fail("read chain: first address phase not accepted at once");
    next_fcycle();
    for (int i = 1; i <= addresses.size(); i++) begin
      pipelined = i < addresses.size() && gaps[i] == 0;
      hsel = pipelined;
      htrans = pipelined ? HTRANS_NONSEQ : HTRANS_IDLE;
      haddr = pipelined ? addresses[i] : 32'h0;
      waits = 0;
      do begin
        @(fclk_sample);
        waits++;
      end while (!hreadyout && waits < 200);
      if (!hreadyout || hresp)
        fail($sformatf("read chain: read %0d of %h not completed with okay", i - 1, addresses[i - 1]));
      else if (hrdata != expected[i - 1])
        fail($sformatf("read chain: read %0d of %h exp %h seen %h", i - 1, addresses[i - 1], expected[i - 1],
                       hrdata));
      next_fcycle();

      if (i < addresses.size() && !pipelined) begin
        repeat (gaps[i] - 1)
          next_fcycle();
        hsel = 1;
        haddr = addresses[i];
        htrans = HTRANS_NONSEQ;
        @(fclk_sample);
        next_fcycle();
      end
    end
  endtask

  // ahb-lite master, one transfer at a time
  typedef struct packed {
    logic write;
    logic [31:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  logic [31:0] ahb_rdata;
  bit ahb_error;
  int ahb_address_waits;
  bit ahb_expect_at_once;

  initial begin
    ahb_request_t request;
    bit error_first;
    int reset_mark;
    forever begin
      wait (ahb_requests.size() > 0);
      request = ahb_requests[0];
      next_fcycle();
      reset_mark = fabric_reset_changes;
      hsel = 1;
      haddr = request.addr;
      htrans = request.trans;
      hwrite = request.write;
      hsize = request.size;
      hburst = 3'd0;
      hprot = 4'b0011;
      hmastlock = 0;
      ahb_aborted = 0;
      ahb_address_waits = 0;
      // the master shares frst_n, so a pulse between two samples abandons the transfer as well
      forever begin
        @(fclk_sample);
        if (!frst_n || fabric_reset_changes != reset_mark) begin
          ahb_aborted = 1;
          break;
        end
        if (hready)
          break;
        ahb_address_waits++;
        if (ahb_address_waits > 200) begin
          fail("ahb address phase never accepted");
          break;
        end
      end
      if (ahb_expect_at_once && ahb_address_waits != 0)
        fail($sformatf("first ahb address phase after fabric reset accepted %0d cycles late", ahb_address_waits));
      ahb_expect_at_once = 0;
      next_fcycle();
      hsel = 0;
      htrans = HTRANS_IDLE;
      hwrite = 0;
      haddr = 32'h0;
      hwdata = request.wdata;
      error_first = 0;
      ahb_waits = 0;
      ahb_rdata = 32'h0;
      ahb_error = 0;
      while (!ahb_aborted) begin
        @(fclk_sample);
        if (!frst_n || fabric_reset_changes != reset_mark) begin
          ahb_aborted = 1;
          break;
        end
        if (hreadyout)
          break;
        if (hresp)
          error_first = 1;
        else if (error_first)
          fail("ahb hresp fell inside an error response");
        ahb_waits++;
        if (ahb_waits > 200) begin
          fail($sformatf("ahb data phase at %h never completed", request.addr));
          break;
        end
      end
      if (!ahb_aborted) begin
        ahb_rdata = hrdata;
        ahb_error = hresp;
        if (ahb_error && !error_first)
          fail($sformatf("ahb error at %h without its first cycle", request.addr));
        if (!ahb_error && error_first)
          fail($sformatf("ahb okay at %h after an error cycle", request.addr));
        next_fcycle();
        hwdata = 32'h0;
      end
      void'(ahb_requests.pop_front());
    end
  end

  // data phase length of every transfer to the unit
  localparam int PHASE_ZERO_WAIT = 0;
  localparam int PHASE_CORE = 1;
  localparam int PHASE_DECODE_ERROR = 2;

  longint clk_edges = 0;
  int phases_zero_wait = 0;
  int phases_core = 0;
  int longest_core[2] = '{0, 0};

  always @(posedge clk)
    clk_edges++;

  // A data phase ends at the fclk edge that samples hreadyout high. Its length from the edge that takes the
  // address phase is held, as a time, to 5 fclk plus 3 clk periods, or to 6 of each when that edge comes less
  // than 1 fclk and 3 clk periods after the end of the last core-domain access, whatever lies between them.
  // A transfer cut by a fabric reset is abandoned and left out. One that meets a core reset is judged alike,
  // with one fclk cycle more when the core refuses it with an error.
  initial begin
    bit pending;
    bit accepted;
    bit ended;
    bit refused;
    bit access;
    bit after_core;
    int kind;
    int next_kind;
    int fclk_cycles;
    int reset_mark;
    longint clk_mark;
    real start_time;
    real core_end;
    real allowed;
    string where;
    logic [7:0] address;
    logic [7:0] next_address;
    pending = 0;
    core_end = -1.0e9;
    forever begin
      @(fclk_sample);
      accepted = frst_n === 1'b1 && hsel === 1'b1 && hready === 1'b1;
      ended = hreadyout === 1'b1;
      refused = hresp === 1'b1;
      access = htrans[1] === 1'b1;
      next_address = haddr[7:0];
      if (!access)
        next_kind = PHASE_ZERO_WAIT;
      else if (hsize !== HSIZE_WORD || next_address[1:0] != 2'b00 || next_address > 8'h18)
        next_kind = PHASE_DECODE_ERROR;
      else
        next_kind = next_address >= 8'h08 ? PHASE_CORE : PHASE_ZERO_WAIT;
      @(posedge fclk);

      if (pending && (frst_n !== 1'b1 || fabric_reset_changes != reset_mark))
        pending = 0;
      if (pending) begin
        fclk_cycles++;
        if (ended) begin
          pending = 0;
          if (kind == PHASE_ZERO_WAIT) begin
            phases_zero_wait++;
            if (fclk_cycles != 1)
              fail($sformatf("ahb data phase at %h: %0d wait states, exp none", address, fclk_cycles - 1));
          end
          if (kind == PHASE_CORE) begin
            phases_core++;
            core_end = $realtime;
            if (!refused && fclk_cycles > longest_core[after_core])
              longest_core[after_core] = fclk_cycles;
            allowed = after_core ? 6.0 * FCLK_PERIOD + 6.0 * clk_period : 5.0 * FCLK_PERIOD + 3.0 * clk_period;
            if (refused)
              allowed += FCLK_PERIOD;
            if ($realtime - start_time > allowed + 0.001) begin
              where = $sformatf("%h", address);
              if (refused)
                where = {where, " (error)"};
              if (after_core)
                where = {where, " behind a core-domain access"};
              fail($sformatf("ahb data phase at %s ended %0d fclk cycles and %0d clk edges after its address phase, over the bound of %0d fclk and %0d clk cycles (%0.3f ns)",
                             where, fclk_cycles, clk_edges - clk_mark, (after_core ? 6 : 5) + (refused ? 1 : 0),
                             after_core ? 6 : 3, allowed));
            end
          end
        end
      end

      if (accepted) begin
        pending = 1;
        kind = next_kind;
        address = next_address;
        after_core = $realtime - core_end < FCLK_PERIOD + 3.0 * clk_period;
        fclk_cycles = 0;
        reset_mark = fabric_reset_changes;
        clk_mark = clk_edges;
        start_time = $realtime;
      end
    end
  end

  task automatic ahb_access(bit write, logic [31:0] addr, logic [31:0] wdata, logic [2:0] size, logic [1:0] trans,
                            output logic [31:0] rdata, output bit error);
    ahb_requests.push_back({write, addr, wdata, size, trans});
    wait (ahb_requests.size() == 0);
    rdata = ahb_rdata;
    error = ahb_error;
  endtask

  task automatic ahb_read(logic [31:0] addr, output logic [31:0] data);
    bit error;
    ahb_access(0, addr, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, data, error);
    if (error)
      fail($sformatf("ahb read of %h: error response", addr));
  endtask

  task automatic ahb_write(logic [31:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(1, addr, data, HSIZE_WORD, HTRANS_NONSEQ, unused, error);
    if (error)
      fail($sformatf("ahb write of %h: error response", addr));
  endtask

  task automatic ahb_expect(logic [31:0] addr, logic [31:0] expected, logic [31:0] care = 32'hFFFFFFFF);
    logic [31:0] data;
    ahb_read(addr, data);
    if (((data ^ expected) & care) != 0)
      fail($sformatf("ahb read of %h: exp %h seen %h", addr, expected & care, data & care));
  endtask

  task automatic ahb_expect_error(bit write, logic [31:0] addr, logic [2:0] size = HSIZE_WORD);
    logic [31:0] data;
    bit error;
    ahb_access(write, addr, 32'h12345678, size, HTRANS_NONSEQ, data, error);
    if (!error)
      fail($sformatf("ahb %s of %h size %0d: expected an error response", write ? "write" : "read", addr, size));
  endtask

  function automatic logic [31:0] ctrl_status_expected();
    return {16'h0, 8'(board.drops_expected > 255 ? 255 : board.drops_expected), 8'h02};
  endfunction

  // lane enables change only with issue stopped, so the model sees them between two pairs
  task automatic change_lanes(lanes_t lanes, int settle = 4);
    gap(settle);
    ahb_write(REG_LANE_EN, 32'(lanes));
    model.set_lanes(lanes);
    next_cycle();
  endtask

  // resets, asserted and released between clock edges
  task automatic core_reset_assert(real after_edge = -1.0);
    #((after_edge < 0.0 ? clk_period / 2.0 : after_edge) - SKEW);
    rst_n = 0;
    board.core_reset();
    lsu_blocked = 1;
    #(0.02);
    if (iss_ready !== 1'b0 || sts_valid !== 1'b0 || st_valid !== 1'b0 || sts_data !== 16'h0)
      fail($sformatf("core reset: iss_ready %b sts_valid %b st_valid %b status %h not low at once", iss_ready,
                     sts_valid, st_valid, sts_data));
    @(posedge clk);
    #(SKEW);
  endtask

  // returns at the drive point after edge 3, where the first pair is offered
  task automatic core_reset_release();
    #(clk_period / 2.0 - SKEW);
    rst_n = 1;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(clk_sample);
      if (iss_ready !== 1'b0)
        fail($sformatf("iss_ready high before edge %0d after core reset", edge_count));
    end
    next_cycle();
    lsu_blocked = 0;
    expect_at_once = 1;
  endtask

  task automatic fabric_reset_assert();
    #(FCLK_PERIOD / 2.0 - SKEW);
    frst_n = 0;
    #(0.02);
    if (hreadyout !== 1'b0)
      fail("fabric reset: hreadyout not low at once");
  endtask

  // returns after the sample before edge 3, so the next access starts its address phase at edge 3
  task automatic fabric_reset_release();
    @(posedge fclk);
    #(FCLK_PERIOD / 2.0);
    frst_n = 1;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(fclk_sample);
      if (hreadyout !== 1'b0)
        fail($sformatf("hreadyout high before edge %0d after fabric reset", edge_count));
    end
    ahb_expect_at_once = 1;
  endtask

  // start-up
  task automatic power_on();
    rst_n = 0;
    frst_n = 0;
    iss_valid = 0;
    iss_op = '0;
    iss_scalar_a = '0;
    iss_scalar_b = '0;
    hsel = 0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 0;
    hsize = HSIZE_WORD;
    hburst = '0;
    hprot = '0;
    hmastlock = 0;
    hwdata = '0;
    other_slave_wait = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    repeat (3)
      next_cycle();
    monitor_on = 1;
    repeat (5)
      next_cycle();
    fork
      begin
        @(posedge fclk);
        #(SKEW);
        fabric_reset_release();
      end
      core_reset_release();
    join
  endtask

  // register contents
  task automatic init_registers(bit zeroed = 0);
    for (int r = 0; r < VREGS; r++)
      if (zeroed)
        send(arith(ALU_XOR, EW_WORD, 5'(r), 5'(r), 5'(r)));
      else
        send_load(load(5'(r), 4'(r)), NONE, rng.vector(), '0);
  endtask

  task automatic init_predicates();
    for (int p = 0; p < PREGS - 1; p++)
      send(compare(p % 3 == 0 ? ALU_CMPLT : ALU_CMPLTU, EW_BYTE, 4'(p), 5'(rng.range(0, 31)), 5'(rng.range(0, 31))));
    send_scalars(whilelt(4'(PREGS - 1), EW_BYTE), NONE, 64'(rng.range(-8, 8)), 64'(rng.range(20, 60)));
  endtask

  // read back length, lanes and ffr over ahb, then every register and predicate through stores
  task automatic check_state();
    int junk_percent;
    junk_percent = lsu_junk_percent;
    lsu_junk_percent = 0;
    drain();
    if (model.lane_en != '1)
      change_lanes('1);
    ahb_expect(REG_LENGTH, 32'(model.len));
    ahb_expect(REG_LANE_EN, 32'(model.lane_en));
    ahb_expect(REG_FFR_LO, model.ffr[31:0], model.ffr_known[31:0] == '1 ? 32'hFFFFFFFF : 32'h0);
    ahb_expect(REG_FFR_HI, 32'(model.ffr >> 32), model.ffr_known[63:32] == '1 ? 32'hFFFFFFFF : 32'h0);
    ahb_expect(REG_CTRL_STATUS, ctrl_status_expected());
    next_cycle();
    send_setlen(VBYTES);
    for (int r = 0; r < VREGS; r++)
      send(store(5'(r)));
    for (int p = 0; p < PREGS; p++)
      send(store(5'(p), EW_BYTE, 1, 4'(p)));
    drain();
    lsu_junk_percent = junk_percent;
  endtask

  // random operations, within the choices that the interface defines
  int mix_load;
  int mix_network;
  int mix_length;
  int mix_mac;

  // scalars near the signed limits as well as small ones
  function automatic logic [63:0] random_scalar();
    logic [63:0] value;
    case (rng.range(0, 5))
      0: value = rng.next();
      1: value = 64'h7FFF_FFFF_FFFF_FFF0 + 64'(rng.range(0, 15));
      2: value = 64'h8000_0000_0000_0000 + 64'(rng.range(0, 15));
      default: value = 64'(rng.range(-70, 70));
    endcase
    return value;
  endfunction

  task automatic random_pair();
    alu_slot_t alu;
    mac_slot_t mac_part;
    logic [63:0] a;
    logic [63:0] b;
    vector_t data;
    bytes_t flags;
    int choice;
    bit network_or_load;
    alu = alu_slot_t'({rng.next(), rng.next()});
    mac_part = mac_slot_t'({rng.next(), rng.next()});
    alu.valid = 1;
    mac_part.valid = rng.chance(mix_mac);
    if (mac_part.op == 2'd3 && rng.chance(80))
      mac_part.op = 2'(rng.range(0, 2));
    a = random_scalar();
    b = random_scalar();
    data = rng.vector();
    flags = '0;
    choice = rng.range(0, 99);
    if (choice < 40)
      alu.op = 6'(rng.range(0, 15));
    else if (choice < 50)
      alu.op = 6'(rng.range(16, 21));
    else if (choice < 60)
      alu.op = ALU_ST;
    else if (choice < 60 + mix_load) begin
      alu.op = rng.chance(65) ? ALU_LD : ALU_LDFF;
      if (rng.chance(35))
        for (int i = 0; i < VBYTES; i++)
          flags[i] = rng.chance(4);
    end
    else if (choice < 64 + mix_load)
      alu.op = ALU_PCNT;
    else if (choice < 64 + mix_load + mix_length) begin
      alu.op = ALU_SETLEN;
      a = rng.chance(70) ? 64'(rng.range(0, 70)) : random_scalar();
    end
    else if (choice < 68 + mix_load + mix_length)
      alu.op = ALU_WHILELT;
    else if (choice < 68 + mix_load + mix_length + mix_network)
      alu.op = rng.chance(50) ? ALU_COMPACT : ALU_SPLICE;
    else if (choice < 71 + mix_load + mix_length + mix_network)
      alu.op = rng.chance(50) ? ALU_RDFFR : ALU_SETFFR;
    else if (choice < 73 + mix_load + mix_length + mix_network)
      alu.op = rng.chance(50) ? 6'h16 : 6'(rng.range(42, 63));
    else if (choice < 76 + mix_load + mix_length + mix_network)
      alu.valid = 0;
    else
      alu.op = 6'(rng.range(0, 15));
    // a non-arithmetic vector write never shares its destination with the mac slot
    network_or_load = alu_writes_vector(alu.op) && alu.op > ALU_SRA;
    if (alu.valid && network_or_load && mac_part.valid && mac_part.op != 2'd3 && mac_part.vd == alu.vd)
      mac_part.vd = mac_part.vd + 5'd1;
    send_pair({mac_part, alu}, a, b, data, flags);
  endtask

  // workload: dependent alu chains and interleaved accumulators at one pair per cycle
  task automatic test_workload();
    int length;
    int window_start;
    int window_end;
    longint start_cycle;
    int start_alu;
    int start_mac;
    longint end_cycle;
    real alu_rate;
    real mac_rate;
    logic [4:0] last_alu;
    logic [4:0] last_acc;
    logic [4:0] vd;
    logic [47:0] alu;
    logic [47:0] mac_part;
    int choice;
    length = 3000;
    void'($value$plusargs("pairs=%d", length));
    window_start = 200;
    window_end = length - 50;
    noise = 0;
    lsu_delay_min = 0;
    lsu_delay_max = 2;
    init_registers();
    init_predicates();
    drain();
    last_alu = 0;
    last_acc = 24;
    start_cycle = 0;
    start_alu = 0;
    start_mac = 0;
    for (int i = 0; i < length; i++) begin
      if (i == window_start) begin
        start_cycle = board.last_accept_cycle;
        start_alu = board.alu_ops;
        start_mac = board.mac_ops;
      end
      choice = rng.range(0, 99);
      vd = 5'(rng.range(0, 15));
      if (choice < 8)
        alu = compare(6'(rng.range(16, 21)), 2'(rng.range(0, 2)), 4'(rng.range(1, 3)), rng.chance(50) ? last_alu :
                      5'(rng.range(0, 23)), 5'(rng.range(0, 23)), rng.chance(30), 4'(rng.range(1, 3)));
      else if (choice < 14)
        alu = store(rng.chance(70) ? last_alu : 5'(24 + (last_acc - 24 + rng.range(1, 3)) % 4), 2'(rng.range(0, 2)),
                    rng.chance(30), 4'(rng.range(1, 3)));
      else
        alu = arith(6'(rng.range(0, 15)), 2'(rng.range(0, 2)), vd, rng.chance(60) ? last_alu : 5'(rng.range(0, 23)),
                    5'(rng.range(0, 23)), rng.chance(50), rng.chance(30), 4'(rng.range(1, 3)));
      if (rng.chance(75))
        last_acc = 5'(24 + (last_acc - 24 + 1) % 4);
      mac_part = mac(rng.chance(90) ? 2'(rng.range(0, 1)) : MAC_MLA16, last_acc,
                     rng.chance(40) && choice >= 14 ? vd : 5'(rng.range(0, 23)), 5'(rng.range(0, 23)),
                     rng.chance(30), rng.chance(20), 4'(rng.range(1, 3)));
      if (choice >= 14)
        last_alu = vd;
      send(alu, mac_part);
      if (i == window_end) begin
        end_cycle = board.last_accept_cycle;
        alu_rate = real'(board.alu_ops - start_alu) / real'(end_cycle - start_cycle);
        mac_rate = real'(board.mac_ops - start_mac) / real'(end_cycle - start_cycle);
        $display("FIGURE lanes %0d", LANES);
        $display("FIGURE alu_ops_per_cycle %0.3f", alu_rate);
        $display("FIGURE int8_macs_per_cycle %0.3f", mac_rate * 4 * LANES);
        $display("FIGURE cycles %0d", end_cycle - start_cycle);
        $display("steady window: %0d cycles, %0d alu and %0d mac operations", end_cycle - start_cycle,
                 board.alu_ops - start_alu, board.mac_ops - start_mac);
      end
    end
    check_state();
  endtask

  // producer to consumer at distances 1 to 3, predicated, zeroing and merging, inside and past the length
  localparam int KIND_ALU = 0;
  localparam int KIND_MAC = 1;

  task automatic filler_pair();
    send(arith(6'(rng.range(0, 15)), 2'(rng.range(0, 2)), 5'(rng.range(28, 31)), 5'(rng.range(16, 23)),
               5'(rng.range(16, 23)), rng.chance(50), rng.chance(50), 4'(rng.range(1, 7))),
         mac(2'(rng.range(0, 2)), 5'(rng.range(24, 27)), 5'(rng.range(16, 23)), 5'(rng.range(16, 23)), rng.chance(50),
             rng.chance(50), 4'(rng.range(1, 7))));
  endtask

  task automatic dependency_case(int producer, int consumer, int distance);
    logic [4:0] target;
    logic [4:0] result;
    logic [47:0] first_alu;
    logic [47:0] first_mac;
    logic [47:0] alu;
    logic [47:0] mac_part;
    logic zero;
    logic pred;
    logic [3:0] pg;
    target = 5'(rng.range(8, 11));
    result = 5'(rng.range(12, 15));
    zero = rng.chance(50);
    pred = rng.chance(75);
    pg = 4'(rng.range(1, 7));
    first_alu = NONE;
    first_mac = NONE;
    if (producer == KIND_ALU)
      first_alu = arith(6'(rng.range(0, 15)), 2'(rng.range(0, 2)), target, 5'(rng.range(0, 7)), 5'(rng.range(0, 7)),
                        zero, pred, pg);
    else
      first_mac = mac(2'(rng.range(0, 2)), target, 5'(rng.range(0, 7)), 5'(rng.range(0, 7)), zero, pred, pg);
    send(first_alu, first_mac);
    for (int i = 1; i < distance; i++)
      filler_pair();
    alu = NONE;
    mac_part = NONE;
    zero = rng.chance(50);
    pred = rng.chance(60);
    pg = 4'(rng.range(1, 7));
    case (consumer)
      0: alu = arith(6'(rng.range(0, 15)), 2'(rng.range(0, 2)), result, target, 5'(rng.range(0, 7)), zero, pred, pg);
      1: alu = arith(6'(rng.range(0, 15)), 2'(rng.range(0, 2)), result, 5'(rng.range(0, 7)), target, zero, pred, pg);
      2: mac_part = mac(2'(rng.range(0, 2)), result, target, 5'(rng.range(0, 7)), zero, pred, pg);
      3: mac_part = mac(2'(rng.range(0, 2)), result, 5'(rng.range(0, 7)), target, zero, pred, pg);
      4: begin
        mac_part = mac(2'(rng.range(0, 2)), target, 5'(rng.range(0, 7)), 5'(rng.range(0, 7)), zero, pred, pg);
        result = target;
      end
      5: begin
        alu = store(target, 2'(rng.range(0, 2)), pred, pg);
        result = target;
      end
      default: begin
        alu = compare(6'(rng.range(16, 21)), 2'(rng.range(0, 2)), 4'(rng.range(8, 9)), target, 5'(rng.range(0, 7)),
                      pred, pg);
        result = target;
      end
    endcase
    send(alu, mac_part);
    send(store(result));
    if (consumer == 6)
      send(store(0, EW_BYTE, 1, alu[33:30]));
  endtask

  task automatic random_length();
    case (rng.range(0, 5))
      0: send_setlen(rng.range(1, VBYTES - 1));
      1: send_scalars(setlen(2'(rng.range(1, 2))), NONE, 64'(rng.range(0, 20)), 0);
      default: send_setlen(VBYTES);
    endcase
  endtask

  // a mac result byte that the next merging alu operation leaves inactive must survive in the register
  task automatic mac_then_merge_case();
    logic [4:0] target;
    logic [3:0] pg;
    logic [1:0] ew;
    target = 5'(rng.range(8, 11));
    pg = 4'(rng.range(1, 7));
    ew = 2'(rng.range(0, 2));
    send(NONE, mac(2'(rng.range(0, 2)), target, 5'(rng.range(0, 7)), 5'(rng.range(0, 7)), 0, rng.chance(30),
                   4'(rng.range(1, 7))));
    send(arith(6'(rng.range(0, 15)), ew, target, 5'(rng.range(0, 7)), 5'(rng.range(0, 7)), rng.chance(25), 1, pg));
    case (rng.range(0, 2))
      0: send(arith(ALU_ADD, EW_BYTE, 5'(rng.range(12, 15)), target, 5'(rng.range(0, 7))));
      1: send(store(target));
      default: send(NONE, mac(MAC_UDOT, 5'(rng.range(12, 15)), target, 5'(rng.range(0, 7))));
    endcase
    send(store(target));
  endtask

  // a saturating form followed by independent and dependent alu operations
  task automatic saturating_case();
    logic [4:0] first;
    logic [4:0] second;
    first = 5'(rng.range(8, 11));
    second = 5'(rng.range(12, 15));
    send(arith(6'(rng.range(2, 5)), 2'(rng.range(0, 2)), first, 5'(rng.range(0, 7)), 5'(rng.range(0, 7)),
               rng.chance(50), rng.chance(50), 4'(rng.range(1, 7))));
    if (rng.chance(50))
      send(arith(6'(rng.range(0, 15)), 2'(rng.range(0, 2)), second, 5'(rng.range(0, 7)), 5'(rng.range(0, 7))));
    else
      send(arith(6'(rng.range(2, 5)), 2'(rng.range(0, 2)), second, first, 5'(rng.range(0, 7))));
    send(arith(ALU_SUB, 2'(rng.range(0, 2)), 5'(rng.range(16, 19)), first, second, rng.chance(50), rng.chance(50),
               4'(rng.range(1, 7))));
    send(store(first));
    send(store(second));
  endtask

  // a compare, whilelt, rdffr or setlen governs operations at distances 1 to 3
  task automatic governing_case(int distance);
    logic [3:0] pd;
    logic [4:0] target;
    pd = 4'(rng.range(10, 11));
    target = 5'(rng.range(12, 15));
    case (rng.range(0, 3))
      0: send(compare(6'(rng.range(16, 21)), 2'(rng.range(0, 2)), pd, 5'(rng.range(0, 7)), 5'(rng.range(0, 7)),
                      rng.chance(40), 4'(rng.range(1, 7))));
      1: send_scalars(whilelt(pd, 2'(rng.range(0, 2))), NONE, 64'(rng.range(-10, 10)), 64'(rng.range(-5, 40)));
      2: begin
        send_scalars(setlen(2'(rng.range(0, 2))), NONE, 64'(rng.range(0, 40)), 0);
        pd = 4'(rng.range(1, 7));
      end
      default: send(rdffr(pd));
    endcase
    for (int i = 1; i < distance; i++)
      filler_pair();
    case (rng.range(0, 3))
      0: send(arith(6'(rng.range(0, 15)), 2'(rng.range(0, 2)), target, 5'(rng.range(0, 7)), 5'(rng.range(0, 7)),
                    rng.chance(50), 1, pd),
              mac(2'(rng.range(0, 2)), 5'(target - 4), 5'(rng.range(0, 7)), 5'(rng.range(0, 7)), rng.chance(50), 1,
                  pd));
      1: send(store(5'(rng.range(0, 7)), 2'(rng.range(0, 2)), 1, pd));
      2: send(pcnt(2'(rng.range(0, 2)), 1, pd));
      default: send(compare(6'(rng.range(16, 21)), 2'(rng.range(0, 2)), 4'(rng.range(8, 9)), 5'(rng.range(0, 7)),
                            5'(rng.range(0, 7)), 1, pd));
    endcase
    send(store(target));
    send(store(5'(target - 4)));
    send(store(0, EW_BYTE, 1, pd));
  endtask

  task automatic test_predicate();
    init_registers();
    init_predicates();
    for (int round = 0; round < 4; round++)
      for (int distance = 1; distance <= 3; distance++)
        for (int producer = KIND_ALU; producer <= KIND_MAC; producer++)
          for (int consumer = 0; consumer <= 6; consumer++) begin
            if (rng.chance(30))
              random_length();
            dependency_case(producer, consumer, distance);
          end
    send_setlen(VBYTES);
    for (int i = 0; i < 48; i++) begin
      if (rng.chance(30))
        random_length();
      mac_then_merge_case();
    end
    for (int i = 0; i < 40; i++)
      saturating_case();
    for (int round = 0; round < 16; round++)
      for (int distance = 1; distance <= 3; distance++)
        governing_case(distance);
    check_state();
  endtask

  // interleaved accumulators, mac to alu and alu to accumulator, and stores right behind producers
  task automatic test_forward();
    logic [4:0] target;
    init_registers();
    init_predicates();
    // one accumulator written two pairs back while another sits between
    for (int count = 1; count <= 4; count++)
      for (int i = 0; i < 12; i++)
        send(arith(6'(rng.range(0, 15)), EW_BYTE, 5'(rng.range(16, 19)), 5'(rng.range(0, 7)), 5'(rng.range(0, 7))),
             mac(2'(rng.range(0, 2)), 5'(8 + i % count), 5'(rng.range(0, 7)), 5'(rng.range(0, 7)), rng.chance(30),
                 rng.chance(30), 4'(rng.range(1, 7))));
    for (int r = 8; r < 12; r++)
      send(store(5'(r)));
    // mac to alu, alu to accumulator, mac to mac operands
    for (int round = 0; round < 6; round++)
      for (int distance = 1; distance <= 3; distance++)
        for (int consumer = 0; consumer <= 5; consumer++) begin
          dependency_case(KIND_MAC, consumer, distance);
          dependency_case(KIND_ALU, consumer == 5 ? 4 : consumer, distance);
        end
    // zeroing xor into an accumulator, then accumulate
    for (int distance = 1; distance <= 3; distance++) begin
      target = 5'(rng.range(8, 11));
      send(arith(ALU_XOR, EW_WORD, target, target, target));
      for (int i = 1; i < distance; i++)
        filler_pair();
      send(NONE, mac(2'(rng.range(0, 2)), target, 5'(rng.range(0, 7)), 5'(rng.range(0, 7))));
      send(store(target));
    end
    // stores right behind alu, mac and load producers
    for (int distance = 1; distance <= 3; distance++)
      for (int i = 0; i < 4; i++) begin
        target = 5'(rng.range(8, 11));
        case (i)
          0: send(arith(6'(rng.range(0, 15)), 2'(rng.range(0, 2)), target, 5'(rng.range(0, 7)), 5'(rng.range(0, 7)),
                        rng.chance(50), rng.chance(50), 4'(rng.range(1, 7))));
          1: send(NONE, mac(2'(rng.range(0, 2)), target, 5'(rng.range(0, 7)), 5'(rng.range(0, 7)), rng.chance(50),
                            rng.chance(50), 4'(rng.range(1, 7))));
          2: send_load(load(target, 4'(rng.range(0, 15)), 2'(rng.range(0, 2)), rng.chance(50), rng.chance(50),
                            4'(rng.range(1, 7))), NONE, rng.vector(), '0);
          default: send(compact(target, 5'(rng.range(0, 7)), rng.chance(50), rng.chance(70), 4'(rng.range(1, 7))));
        endcase
        for (int j = 1; j < distance; j++)
          filler_pair();
        send(store(target, 2'(rng.range(0, 2)), rng.chance(50), 4'(rng.range(1, 7))));
      end
    // a store reads its source before the mac slot of its own pair writes it
    for (int i = 0; i < 4; i++) begin
      target = 5'(rng.range(8, 11));
      send(store(target), mac(2'(rng.range(0, 2)), target, 5'(rng.range(0, 7)), 5'(rng.range(0, 7))));
      send(store(target));
    end
    // alu and mac slots of one pair name the same register
    for (int i = 0; i < 6; i++) begin
      target = 5'(rng.range(8, 11));
      send(arith(6'(rng.range(0, 15)), 2'(rng.range(0, 2)), target, 5'(rng.range(0, 7)), 5'(rng.range(0, 7))),
           mac(2'(rng.range(0, 2)), target, 5'(rng.range(0, 7)), 5'(rng.range(0, 7)), rng.chance(50), rng.chance(50),
               4'(rng.range(1, 7))));
      if (rng.chance(50))
        send(store(target));
    end
    // counts right behind compares
    for (int distance = 1; distance <= 3; distance++)
      for (int i = 0; i < 3; i++) begin
        send(compare(6'(rng.range(16, 21)), 2'(rng.range(0, 2)), 4'(9), 5'(rng.range(0, 7)), 5'(rng.range(0, 7))));
        for (int j = 1; j < distance; j++)
          filler_pair();
        send(pcnt(2'(rng.range(0, 2)), 1, 4'(9)));
      end
    check_state();
  endtask

  // loads: recorded masks, first-fault cases, drops and queue limits
  function automatic bytes_t element_fault(logic [1:0] ew, int e);
    bytes_t flags;
    flags = '0;
    flags[e * element_bytes(ew) + rng.range(0, element_bytes(ew) - 1)] = 1;
    return flags;
  endfunction

  // first active element of an operation governed by p[pg] at width ew, after skipping some
  function automatic int first_active(logic pred, logic [3:0] pg, logic [1:0] ew, int skip = 0);
    bytes_t active;
    bytes_t known;
    int width;
    int found;
    width = element_bytes(ew);
    model.active_bytes(pred, pg, ew, active, known);
    found = -1;
    for (int e = 0; e < VBYTES / width; e++)
      if (active[e * width] && found < 0) begin
        if (skip == 0)
          found = e;
        skip--;
      end
    return found;
  endfunction

  function automatic bytes_t inactive_faults(logic pred, logic [3:0] pg, logic [1:0] ew);
    bytes_t active;
    bytes_t known;
    bytes_t flags;
    model.active_bytes(pred, pg, ew, active, known);
    flags = '0;
    for (int b = 0; b < VBYTES; b++)
      if (!active[b] && rng.chance(30))
        flags[b] = 1;
    return flags;
  endfunction

  task automatic first_fault_cases(bit first_fault);
    logic [1:0] ew;
    logic [3:0] pg;
    logic [4:0] target;
    bytes_t flags;
    int element;
    for (int kind = 0; kind < 4; kind++)
      for (int i = 0; i < 3; i++) begin
        ew = 2'(rng.range(0, 2));
        pg = 4'(rng.range(1, 7));
        target = 5'(rng.range(8, 15));
        if (rng.chance(50))
          send(setffr());
        flags = inactive_faults(1, pg, ew);
        case (kind)
          // on the first active element
          0: begin
            element = first_active(1, pg, ew);
            if (element >= 0)
              flags = flags | element_fault(ew, element);
          end
          // on a later active element
          1: begin
            element = first_active(1, pg, ew, rng.range(1, 4));
            if (element >= 0)
              flags = flags | element_fault(ew, element);
            if (rng.chance(50)) begin
              element = first_active(1, pg, ew, rng.range(5, 8));
              if (element >= 0)
                flags = flags | element_fault(ew, element);
            end
          end
          // only inactive elements
          2: ;
          default: flags = '0;
        endcase
        send_load(load(target, 4'(rng.range(0, 15)), ew, rng.chance(50), 1, pg, first_fault), NONE, rng.vector(), flags);
        if (rng.chance(50))
          send(rdffr(4'(12)));
        else
          gap(rng.range(0, 3));
        send(store(target));
        send(store(0, EW_BYTE, 1, 4'(12)));
      end
  endtask

  // A load waits at issue until an alu or mac write to its destination has landed. For a writer accepted
  // at edge n into an empty unit that write is at edge n+5 (alu) or n+6 (mac), and the load's issue
  // report cannot appear before the cycle that follows it.
  task automatic load_behind_write(bit from_mac, int distance);
    logic [4:0] target;
    real start;
    int reports;
    int waited;
    int cycles;
    int earliest;
    target = 5'(rng.range(8, 15));
    drain();
    if (from_mac)
      send(NONE, mac(2'(rng.range(0, 2)), target, 5'(rng.range(0, 7)), 5'(rng.range(0, 7)), rng.chance(50),
                     rng.chance(50), 4'(rng.range(1, 7))));
    else
      send(arith(6'(rng.range(0, 15)), 2'(rng.range(0, 2)), target, 5'(rng.range(0, 7)), 5'(rng.range(0, 7)),
                 rng.chance(50), rng.chance(50), 4'(rng.range(1, 7))));
    start = last_accept_time;
    for (int i = 1; i < distance; i++)
      send(store(5'(rng.range(0, 7))));
    reports = issue_reports;
    send_load(load(target, 4'(rng.range(0, 15)), 2'(rng.range(0, 2)), rng.chance(50), rng.chance(50),
                   4'(rng.range(1, 7))), NONE, rng.vector(), '0);
    waited = 0;
    while (issue_reports == reports && waited < 40) begin
      next_cycle();
      waited++;
    end
    cycles = int'((last_issue_report_time - start) / clk_period);
    earliest = from_mac ? 7 : 6;
    if (issue_reports == reports)
      fail($sformatf("load behind a %s write: no issue report", from_mac ? "mac" : "alu"));
    else if (cycles < earliest)
      fail($sformatf("load behind a %s write at distance %0d: issue report %0d cycles after the writer, exp at least %0d",
                     from_mac ? "mac" : "alu", distance, cycles, earliest));
    send(store(target));
  endtask

  task automatic test_loads();
    logic [3:0] tag;
    lsu_delay_min = 0;
    lsu_delay_max = 3;
    init_registers();
    init_predicates();
    drain();

    // length and predicate change while loads are outstanding
    lsu_hold = 1;
    send_load(load(1, 1), NONE, rng.vector(), '0);
    send_setlen(20);
    send_load(load(2, 2, EW_HALF, 0), NONE, rng.vector(), '0);
    send_setlen(VBYTES);
    send_scalars(whilelt(2, EW_BYTE), NONE, 0, 30);
    send_load(load(3, 3, EW_BYTE, 0, 1, 2), NONE, rng.vector(), '0);
    send(compare(ALU_CMPLTU, EW_HALF, 2, 16, 17));
    send_load(load(4, 4, EW_HALF, 1, 1, 2), NONE, rng.vector(), '0);
    send_scalars(setlen(EW_WORD), NONE, 5, 0);
    send(compare(ALU_CMPNE, EW_BYTE, 2, 18, 19));
    gap(16);
    ahb_expect(REG_CTRL_STATUS, {16'h0, 8'h0, 2'b00, 4'd4, 2'b00});
    next_cycle();
    lsu_hold = 0;
    send_setlen(VBYTES);
    for (int r = 1; r <= 4; r++)
      send(store(5'(r)));
    send(store(0, EW_BYTE, 1, 2));

    // a full queue holds the ninth load
    drain();
    lsu_hold = 1;
    for (int i = 0; i < 10; i++)
      send_load(load(5'(16 + i), 4'(i), 2'(rng.range(0, 2)), rng.chance(50), rng.chance(50), 4'(rng.range(1, 7))),
                NONE, rng.vector(), '0);
    gap(20);
    if (board.expect_issues.size() != 2)
      fail($sformatf("load queue full: %0d loads not reported, exp 2", board.expect_issues.size()));
    ahb_expect(REG_CTRL_STATUS, {16'h0, 8'h0, 2'b00, 4'd8, 2'b00});
    next_cycle();
    lsu_hold = 0;
    drain();

    // returns in the cycle of the issue report, back to back
    lsu_delay_min = 0;
    lsu_delay_max = 0;
    for (int i = 0; i < 24; i++)
      send_load(load(5'(rng.range(8, 23)), 4'(i), 2'(rng.range(0, 2)), rng.chance(50), rng.chance(50),
                     4'(rng.range(1, 7)), rng.chance(30)), NONE, rng.vector(), '0);
    for (int r = 8; r < 24; r++)
      send(store(5'(r)));
    drain();

    // first-fault and ordinary loads with faults
    lsu_delay_max = 2;
    first_fault_cases(1);
    first_fault_cases(0);
    drain();
    ahb_expect(REG_FFR_LO, model.ffr[31:0]);
    ahb_expect(REG_FFR_HI, 32'(model.ffr >> 32));
    next_cycle();

    // rdffr and setffr in flight with first-fault loads
    lsu_delay_min = 3;
    lsu_delay_max = 8;
    for (int i = 0; i < 6; i++) begin
      send_load(load(5'(rng.range(8, 15)), 4'(i), 2'(rng.range(0, 2)), 1, rng.chance(50), 4'(rng.range(1, 7)), 1),
                NONE, rng.vector(), element_fault(EW_BYTE, rng.range(0, VBYTES - 1)));
      case (i % 3)
        0: send(setffr());
        1: send(rdffr(13));
        default: ;
      endcase
      send(rdffr(14));
      send(store(0, EW_BYTE, 1, 13));
      send(store(0, EW_BYTE, 1, 14));
    end
    drain();

    // loads behind writes to their destination
    lsu_delay_min = 0;
    lsu_delay_max = 2;
    for (int round = 0; round < 2; round++)
      for (int distance = 1; distance <= 3; distance++) begin
        load_behind_write(1, distance);
        load_behind_write(0, distance);
      end

    // wrong tag, empty queue and early returns are dropped
    lsu_delay_min = 4;
    lsu_delay_max = 6;
    junk(5);
    junk(9);
    gap(4);
    tag = 4'(11);
    junk(tag);
    gap(3);
    send_load(load(8, tag), NONE, rng.vector(), '0);
    send_load(load(9, 12), NONE, rng.vector(), '0);
    gap(2);
    junk(12);
    junk(3);
    drain();
    send(store(8));
    send(store(9));
    lsu_junk_percent = 15;
    lsu_delay_min = 0;
    lsu_delay_max = 4;
    for (int i = 0; i < 200; i++)
      send_load(load(5'(rng.range(8, 23)), 4'(rng.range(0, 15)), 2'(rng.range(0, 2)), rng.chance(50), rng.chance(50),
                     4'(rng.range(1, 7)), rng.chance(30)), NONE, rng.vector(), rng.chance(20) ? rng.bytes() : '0);
    lsu_junk_percent = 0;
    check_state();
  endtask

  // disabled lanes between and during stores and loads, and every lane disabled
  task automatic lane_traffic(int count);
    for (int i = 0; i < count; i++)
      case (rng.range(0, 8))
        0: send(store(5'(rng.range(0, 31)), 2'(rng.range(0, 2)), rng.chance(50), 4'(rng.range(1, 7))));
        1: send_load(load(5'(rng.range(8, 15)), 4'(rng.range(0, 15)), 2'(rng.range(0, 2)), rng.chance(50),
                          rng.chance(50), 4'(rng.range(1, 7)), rng.chance(40)), NONE, rng.vector(),
                     rng.chance(40) ? rng.bytes() & rng.bytes() & rng.bytes() : '0);
        2: send(compare(6'(rng.range(16, 21)), 2'(rng.range(0, 2)), 4'(rng.range(8, 9)), 5'(rng.range(16, 23)),
                        5'(rng.range(16, 23)), rng.chance(50), 4'(rng.range(1, 7))));
        3: send(pcnt(2'(rng.range(0, 2)), rng.chance(60), 4'(rng.range(1, 9))));
        4: send_scalars(whilelt(4'(rng.range(8, 9)), 2'(rng.range(0, 2))), NONE, 64'(rng.range(-4, 10)),
                        64'(rng.range(0, 70)));
        5: if (rng.chance(50))
             send(compact(5'(rng.range(8, 15)), 5'(rng.range(16, 23)), rng.chance(50), rng.chance(60),
                          4'(rng.range(1, 7))));
           else
             send(splice(5'(rng.range(8, 15)), 5'(rng.range(16, 23)), 5'(rng.range(16, 23)), rng.chance(50),
                         rng.chance(60), 4'(rng.range(1, 7))));
        6: send(rdffr(4'(rng.range(8, 9))));
        default: send(arith(6'(rng.range(0, 15)), 2'(rng.range(0, 2)), 5'(rng.range(8, 15)), 5'(rng.range(16, 23)),
                            5'(rng.range(16, 23)), rng.chance(50), rng.chance(50), 4'(rng.range(1, 7))),
                      mac(2'(rng.range(0, 2)), 5'(rng.range(24, 31)), 5'(rng.range(16, 23)), 5'(rng.range(16, 23)),
                          rng.chance(50), rng.chance(50), 4'(rng.range(1, 7))));
      endcase
  endtask

  task automatic test_lanes();
    lanes_t lanes;
    logic [31:0] value;
    lsu_delay_min = 0;
    lsu_delay_max = 4;
    init_registers();
    init_predicates();
    ahb_expect(REG_LANE_EN, 32'(lanes_t'('1)));
    next_cycle();

    // between stores and loads
    for (int i = 0; i < 4; i++)
      send(store(5'(i)));
    change_lanes(lanes_t'(~(1 << 5)));
    lane_traffic(40);
    drain();
    change_lanes(lanes_t'('1));
    for (int i = 0; i < 4; i++)
      send(store(5'(i)));

    // during stores: the stores ahead of the write are still in the pipeline
    for (int round = 0; round < 4; round++) begin
      drain();
      for (int i = 0; i < 6; i++)
        send(store(5'(rng.range(0, 31)), EW_BYTE, rng.chance(30), 4'(rng.range(1, 7))));
      change_lanes(lanes_t'(rng.next()), 1);
      lane_traffic(20);
    end

    // during loads: the change waits for the queue to empty, and a second write replaces the first
    drain();
    lsu_hold = 1;
    for (int i = 0; i < 4; i++)
      send_load(load(5'(8 + i), 4'(i), 2'(rng.range(0, 2)), rng.chance(50), rng.chance(50), 4'(rng.range(1, 7))), NONE,
                rng.vector(), '0);
    send(store(3));
    gap(4);
    lanes = model.lane_en;
    ahb_write(REG_LANE_EN, 32'h0000_F0F0);
    ahb_expect(REG_CTRL_STATUS, {16'h0, 8'h0, 2'b00, 4'd4, 2'b01});
    ahb_expect(REG_LANE_EN, 32'(lanes));
    value = 32'(lanes_t'(rng.next()) | lanes_t'(1));
    ahb_write(REG_LANE_EN, value);
    model.set_lanes(lanes_t'(value));
    next_cycle();
    fork
      begin
        repeat (10)
          next_cycle();
        lsu_hold = 0;
      end
      lane_traffic(10);
    join
    drain();
    ahb_expect(REG_LANE_EN, value);
    ahb_expect(REG_CTRL_STATUS, ctrl_status_expected());
    next_cycle();

    // lanes changed while loads with faults in them are in flight
    for (int round = 0; round < 3; round++) begin
      lane_traffic(12);
      drain();
      lsu_hold = 1;
      for (int i = 0; i < 3; i++)
        send_load(load(5'(8 + i), 4'(i), 2'(rng.range(0, 2)), rng.chance(50), rng.chance(50), 4'(rng.range(1, 7)),
                       rng.chance(50)), NONE, rng.vector(), rng.bytes() & rng.bytes());
      send(store(5'(rng.range(16, 31))), mac(MAC_SDOT, 5'(rng.range(24, 31)), 5'(rng.range(16, 23)),
                                             5'(rng.range(16, 23))));
      gap(3);
      lanes = lanes_t'(rng.next()) | lanes_t'(rng.next());
      ahb_write(REG_LANE_EN, 32'(lanes));
      model.set_lanes(lanes);
      next_cycle();
      fork
        begin
          repeat (6)
            next_cycle();
          lsu_hold = 0;
        end
        send(store(5'(rng.range(16, 31)), EW_BYTE, rng.chance(50), 4'(rng.range(1, 7))));
      join
    end

    // every lane disabled
    change_lanes('0);
    ahb_expect(REG_LANE_EN, 32'h0);
    next_cycle();
    lane_traffic(40);
    send_setlen(13);
    send(store(1));
    send(pcnt(EW_BYTE));
    drain();
    ahb_expect(REG_LENGTH, 32'd13);
    next_cycle();
    change_lanes('1);
    check_state();
  endtask

  // compact and splice, with alu writes three and four pairs later on the same write port
  task automatic network_case(bit splice_op, int distance, int follower);
    logic [4:0] target;
    logic [4:0] other;
    target = 5'(rng.range(8, 11));
    other = 5'(rng.range(12, 15));
    if (rng.chance(30))
      send(arith(6'(rng.range(0, 15)), 2'(rng.range(0, 2)), 5'(rng.range(16, 19)), 5'(rng.range(0, 7)),
                 5'(rng.range(0, 7))));
    if (splice_op)
      send(splice(target, rng.chance(30) ? 5'(16) : 5'(rng.range(0, 7)), 5'(rng.range(0, 7)), rng.chance(50),
                  rng.chance(75), 4'(rng.range(1, 7))),
           mac(2'(rng.range(0, 2)), 5'(rng.range(24, 27)), 5'(rng.range(0, 7)), 5'(rng.range(0, 7))));
    else
      send(compact(target, rng.chance(30) ? 5'(16) : 5'(rng.range(0, 7)), rng.chance(50), rng.chance(75),
                   4'(rng.range(1, 7))),
           mac(2'(rng.range(0, 2)), 5'(rng.range(24, 27)), 5'(rng.range(0, 7)), 5'(rng.range(0, 7))));
    for (int i = 1; i < distance; i++)
      case (rng.range(0, 2))
        0: send(store(5'(rng.range(0, 7))), mac(2'(rng.range(0, 2)), 5'(rng.range(24, 27)), 5'(rng.range(0, 7)),
                                                 5'(rng.range(0, 7))));
        1: send(pcnt(2'(rng.range(0, 2))), mac(2'(rng.range(0, 2)), 5'(rng.range(28, 31)), 5'(rng.range(0, 7)),
                                                5'(rng.range(0, 7))));
        default: send(NONE, mac(2'(rng.range(0, 2)), 5'(rng.range(24, 27)), 5'(rng.range(0, 7)), 5'(rng.range(0, 7))));
      endcase
    case (follower)
      // independent alu write
      0: send(arith(6'(rng.range(0, 15)), 2'(rng.range(0, 2)), other, 5'(rng.range(0, 7)), 5'(rng.range(0, 7)),
                    rng.chance(50), rng.chance(50), 4'(rng.range(1, 7))));
      // reads the result
      1: send(arith(6'(rng.range(0, 15)), 2'(rng.range(0, 2)), other, target, 5'(rng.range(0, 7)), rng.chance(50),
                    rng.chance(50), 4'(rng.range(1, 7))));
      // writes the same register
      2: send(arith(6'(rng.range(0, 15)), 2'(rng.range(0, 2)), target, 5'(rng.range(0, 7)), 5'(rng.range(0, 7)),
                    rng.chance(50), rng.chance(50), 4'(rng.range(1, 7))));
      // another compact or splice
      3: send(rng.chance(50) ? compact(other, target, rng.chance(50), rng.chance(50), 4'(rng.range(1, 7))) :
              splice(other, 5'(rng.range(0, 7)), 5'(rng.range(0, 7)), rng.chance(50), rng.chance(50),
                     4'(rng.range(1, 7))));
      // mac write into the result register
      default: send(NONE, mac(2'(rng.range(0, 2)), target, 5'(rng.range(0, 7)), 5'(rng.range(0, 7))));
    endcase
    send(store(target));
    send(store(other));
  endtask

  task automatic test_compact();
    init_registers();
    init_predicates();
    for (int round = 0; round < 5; round++)
      for (int splice_op = 0; splice_op <= 1; splice_op++)
        for (int distance = 1; distance <= 5; distance++)
          for (int follower = 0; follower <= 4; follower++) begin
            if (rng.chance(25))
              random_length();
            network_case(splice_op, distance, follower);
          end
    send_setlen(VBYTES);
    // sources from an alu of the previous pair, a mac of the previous pair and a load
    for (int i = 0; i < 8; i++) begin
      case (i % 3)
        0: send(arith(6'(rng.range(0, 15)), 2'(rng.range(0, 2)), 5'(20), 5'(rng.range(0, 7)), 5'(rng.range(0, 7))));
        1: send(NONE, mac(2'(rng.range(0, 2)), 5'(20), 5'(rng.range(0, 7)), 5'(rng.range(0, 7))));
        default: send_load(load(5'(20), 4'(i)), NONE, rng.vector(), '0);
      endcase
      if (rng.chance(50))
        send(compact(5'(21), 5'(20), rng.chance(50), rng.chance(60), 4'(rng.range(1, 7))));
      else
        send(splice(5'(21), 5'(20), 5'(rng.range(0, 7)), rng.chance(50), rng.chance(60), 4'(rng.range(1, 7))));
      send(store(5'(21)));
    end
    // every element active, and none
    send(compact(22, 3));
    send(splice(23, 4, 5));
    send(compact(22, 6, 0, 1, 0));
    send(splice(23, 7, 5, 1, 1, 0));
    check_state();
  endtask

  // core reset alone in mid-traffic, with loads outstanding and stale returns after it
  task automatic core_reset_traffic(int length);
    for (int i = 0; i < length; i++) begin
      if (st_valid && sts_valid && iss_ready)
        return;
      case (rng.range(0, 3))
        0, 1: send(store(5'(rng.range(16, 31))));
        2: send(pcnt(2'(rng.range(0, 2))));
        default: send(arith(6'(rng.range(0, 15)), EW_BYTE, 5'(rng.range(16, 31)), 5'(rng.range(16, 31)),
                            5'(rng.range(16, 31))));
      endcase
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    real finish_time;
    real release_time;
    lsu_delay_min = 0;
    lsu_delay_max = 3;
    init_registers();
    init_predicates();
    send_setlen(24);
    send_scalars(whilelt(3, EW_BYTE), NONE, 0, 20);
    send_load(load(9, 2, EW_BYTE, 1, 1, 3, 1), NONE, rng.vector(), element_fault(EW_BYTE, 6));
    change_lanes(lanes_t'(16'hFF0F));
    drain();

    for (int round = 0; round < 2; round++) begin
      // loads outstanding, drops on the status, stores on the store bus
      lsu_hold = 1;
      send_load(load(10, 1), NONE, rng.vector(), '0);
      send_load(load(11, 2), NONE, rng.vector(), '0);
      send_load(load(12, 3), NONE, rng.vector(), '0);
      lsu_junk_percent = 100;
      core_reset_traffic(200);
      if (!(st_valid && sts_valid && iss_ready))
        fail("bench could not find a cycle with a store, a status event and iss_ready for the reset");
      iss_valid = 1;
      iss_op = {NONE, store(5'(4))};
      core_reset_assert();
      lsu_junk_percent = 0;

      // ignored returns, stalled pairs and core registers answering error while in reset
      iss_valid = 1;
      if (round == 0) begin
        junk(4'd1, 0);
        junk(4'd2, 0);
      end
      if (round == 0)
        fork
          begin
            ahb_expect_error(0, REG_LENGTH);
            ahb_expect_error(1, REG_LANE_EN);
            ahb_expect(REG_ID, ID_VALUE);
            ahb_expect_error(0, REG_CTRL_STATUS);
            ahb_expect_error(0, REG_FFR_LO);
            ahb_write(REG_SCRATCH, 32'hC0DE_0000);
            ahb_expect(REG_SCRATCH, 32'hC0DE_0000);
          end
          repeat (40)
            next_cycle();
        join
      next_cycle();
      iss_valid = 0;
      lsu_hold = 0;
      core_reset_release();

      // a load in the first cycle, stale returns before its own
      send_load(load(13, 4'(7 + round)), NONE, rng.vector(), '0);
      foreach (board.stale_tags[i])
        junk(board.stale_tags[i]);
      board.stale_tags.delete();
      send(store(13));
      drain();
    end

    // returns sampled and still on their way to the register when the reset asserts
    lsu_delay_min = 0;
    lsu_delay_max = 0;
    for (int stage = 0; stage < 4; stage++) begin
      send_load(load(10, 4'(stage)), NONE, rng.vector(), '0);
      send_load(load(11, 4'(stage + 4), EW_BYTE, 1, 0, 0, 1), NONE, rng.vector(), element_fault(EW_BYTE, 5));
      do
        @(clk_sample);
      while (ld_valid !== 1'b1);
      repeat (stage)
        @(clk_sample);
      next_cycle();
      core_reset_assert();
      repeat (4)
        next_cycle();
      core_reset_release();
      send_load(load(12, 4'(8 + stage)), NONE, rng.vector(), '0);
      foreach (board.stale_tags[i])
        junk(board.stale_tags[i]);
      board.stale_tags.delete();
      send(store(12));
      drain();
      ahb_expect(REG_FFR_LO, 32'hFFFF_FFFF);
      ahb_expect(REG_CTRL_STATUS, ctrl_status_expected());
      next_cycle();
    end
    lsu_delay_max = 3;

    // a core-register read that meets a long core reset ends inside it, with an error or the value from before it
    for (int step = 0; step < 16; step++) begin
      send_setlen(37);
      drain();
      fork
        begin
          ahb_access(0, REG_LENGTH, 0, HSIZE_WORD, HTRANS_NONSEQ, data, error);
          finish_time = $realtime;
        end
        begin
          repeat (step)
            next_cycle();
          core_reset_assert();
          repeat (30)
            next_cycle();
          release_time = $realtime;
        end
      join
      if (finish_time > release_time)
        fail($sformatf("LENGTH read met a core reset %0d cycles in and was not answered inside it", step));
      else if (!error && data != 32'd37)
        fail($sformatf("LENGTH read met a core reset %0d cycles in: okay with %0d, exp 37 or an error", step, data));
      core_reset_release();
    end
    drain();

    // reset values
    ahb_expect(REG_LENGTH, 32'(VBYTES));
    ahb_expect(REG_LANE_EN, 32'(lanes_t'('1)));
    ahb_expect(REG_FFR_LO, 32'hFFFF_FFFF);
    ahb_expect(REG_FFR_HI, 32'hFFFF_FFFF);
    ahb_expect(REG_CTRL_STATUS, ctrl_status_expected());
    next_cycle();
    for (int p = 0; p < PREGS; p++)
      send(store(13, EW_BYTE, 1, 4'(p)));
    init_registers(1);
    init_predicates();
    lane_traffic(60);
    check_state();
  endtask

  // fabric reset alone, one cycle and long, in mid-handshake, then an access in the first cycle after
  task automatic fabric_traffic(int length);
    for (int i = 0; i < length; i++)
      case (rng.range(0, 2))
        0: send(store(5'(rng.range(0, 31)), 2'(rng.range(0, 2)), rng.chance(40), 4'(rng.range(1, 7))));
        default: send(arith(6'(rng.range(0, 15)), 2'(rng.range(0, 2)), 5'(rng.range(8, 15)), 5'(rng.range(0, 31)),
                            5'(rng.range(0, 31)), rng.chance(50), rng.chance(50), 4'(rng.range(1, 7))),
                      mac(2'(rng.range(0, 2)), 5'(rng.range(24, 31)), 5'(rng.range(0, 23)), 5'(rng.range(0, 23))));
      endcase
  endtask

  task automatic abandoned_access(bit write, logic [31:0] addr, logic [31:0] wdata, int reset_cycles,
                                  int delay_cycles);
    logic [31:0] data;
    bit error;
    fork
      ahb_access(write, addr, wdata, HSIZE_WORD, HTRANS_NONSEQ, data, error);
      begin
        next_fcycle();
        repeat (1 + delay_cycles)
          next_fcycle();
        fabric_reset_assert();
        repeat (reset_cycles - 1)
          next_fcycle();
      end
    join
    if (!ahb_aborted)
      fail($sformatf("bench: ahb access to %h completed before the fabric reset it was meant to meet", addr));
    fabric_reset_release();
  endtask

  task automatic test_fabric_reset();
    logic [31:0] data;
    lanes_t previous;
    init_registers();
    init_predicates();
    send_setlen(37);
    drain();
    ahb_write(REG_SCRATCH, 32'h5A5A_0001);

    for (int round = 0; round < 4; round++) begin
      // a core read abandoned, with the core running, then a core read in the first cycle after
      fork
        begin
          abandoned_access(0, round % 2 == 0 ? REG_LENGTH : REG_FFR_LO, 0, round < 2 ? 1 : 12, (round + round / 2) % 2);
          ahb_expect(round % 2 == 0 ? REG_LENGTH : REG_ID, round % 2 == 0 ? 32'd37 : ID_VALUE);
          if (ahb_waits != 0 && round % 2 == 1)
            fail("fabric register read after fabric reset had wait states");
          ahb_expect(REG_SCRATCH, 32'h0);
          ahb_write(REG_SCRATCH, 32'h5A5A_0002 + 32'(round));
          ahb_expect(REG_LENGTH, 32'd37);
        end
        fabric_traffic(150);
      join
      drain();
    end

    // a lane-enable write abandoned: it lands whole or not at all
    for (int round = 0; round < 4; round++) begin
      previous = model.lane_en;
      abandoned_access(1, REG_LANE_EN, round % 2 == 0 ? 32'h0000_3C3C : 32'h0000_FFFF, round < 2 ? 1 : 20, (round + round / 2) % 2);
      ahb_expect(REG_LENGTH, 32'd37);
      repeat (10)
        next_fcycle();
      ahb_read(REG_LANE_EN, data);
      if (data != 32'(previous) && data != (round % 2 == 0 ? 32'h0000_3C3C : 32'h0000_FFFF))
        fail($sformatf("lane enables after an abandoned write: %h", data));
      model.set_lanes(lanes_t'(data));
      ahb_expect(REG_CTRL_STATUS, ctrl_status_expected());
      next_cycle();
      fabric_traffic(30);
      drain();
    end
    change_lanes('1);

    // fabric reset with no access, and during a fabric-register access
    fork
      begin
        next_fcycle();
        fabric_reset_assert();
        repeat (3)
          next_fcycle();
        fabric_reset_release();
        ahb_expect(REG_ID, ID_VALUE);
        if (ahb_waits != 0)
          fail("ID read in the first cycle after fabric reset had wait states");
        abandoned_access(1, REG_SCRATCH, 32'hFFFF_0000, 2, 0);
        ahb_expect(REG_SCRATCH, 32'h0);
      end
      fabric_traffic(80);
    join

    // scan_mode takes the fabric reset straight from frst_n, so it acts at once and releases at the next edge
    fork
      begin
        next_fcycle();
        scan_mode = 1;
        ahb_write(REG_SCRATCH, 32'h0F0F_5A5A);
        ahb_expect(REG_SCRATCH, 32'h0F0F_5A5A);
        ahb_expect(REG_LENGTH, 32'd37);
        fabric_reset_assert();
        next_fcycle();
        next_fcycle();
        #(FCLK_PERIOD / 2.0);
        frst_n = 1;
        ahb_expect_at_once = 1;
        ahb_expect(REG_SCRATCH, 32'h0);
        ahb_expect(REG_ID, ID_VALUE);
        ahb_expect(REG_LENGTH, 32'd37);
        next_fcycle();
        scan_mode = 0;
      end
      fabric_traffic(40);
    join
    check_state();
  endtask

  // ahb-lite register map and errors
  task automatic test_ahb();
    logic [31:0] data;
    bit error;
    ahb_expect(REG_ID, ID_VALUE);
    if (ahb_waits != 0)
      fail("ID read had wait states");
    ahb_expect(REG_SCRATCH, 32'h0);
    ahb_expect(REG_LANE_EN, 32'h0000_FFFF);
    ahb_expect(REG_CTRL_STATUS, 32'h0000_0002);
    ahb_expect(REG_LENGTH, 32'(VBYTES));
    ahb_expect(REG_FFR_LO, 32'hFFFF_FFFF);
    ahb_expect(REG_FFR_HI, 32'hFFFF_FFFF);

    // scratch, with the read right behind the write
    ahb_write(REG_SCRATCH, 32'hDEAD_BEEF);
    if (ahb_waits != 0)
      fail("SCRATCH write had wait states");
    ahb_expect(REG_SCRATCH, 32'hDEAD_BEEF);
    next_fcycle();
    hsel = 1;
    haddr = REG_SCRATCH;
    htrans = HTRANS_NONSEQ;
    hwrite = 1;
    hsize = HSIZE_WORD;
    @(fclk_sample);
    next_fcycle();
    hwdata = 32'h1357_9BDF;
    hwrite = 0;
    @(fclk_sample);
    if (!hreadyout || hresp)
      fail("pipelined SCRATCH write not completed at once");
    next_fcycle();
    hsel = 0;
    htrans = HTRANS_IDLE;
    @(fclk_sample);
    if (!hreadyout || hresp || hrdata != 32'h1357_9BDF)
      fail($sformatf("SCRATCH read right behind its write: %h", hrdata));
    next_fcycle();

    // another slave stretches its data phase while this one is addressed: nothing is taken until hready rises
    next_fcycle();
    other_slave_wait = 1;
    hwdata = 32'hBAD0_0000;
    hsel = 1;
    haddr = REG_SCRATCH;
    htrans = HTRANS_NONSEQ;
    hwrite = 1;
    hsize = HSIZE_WORD;
    repeat (3) begin
      @(fclk_sample);
      if (!hreadyout)
        fail("hreadyout low while another slave holds the bus");
      next_fcycle();
      hwdata = hwdata + 32'd1;
    end
    other_slave_wait = 0;
    @(fclk_sample);
    next_fcycle();
    hsel = 0;
    htrans = HTRANS_IDLE;
    hwrite = 0;
    hwdata = 32'h2468_ACE0;
    @(fclk_sample);
    if (!hreadyout || hresp)
      fail("write after another slave's wait states not completed at once");
    next_fcycle();
    hwdata = 32'h0;
    ahb_expect(REG_SCRATCH, 32'h2468_ACE0);
    ahb_write(REG_SCRATCH, 32'h1357_9BDF);

    // high address bits ignored
    ahb_expect(32'hABCD_EF00, ID_VALUE);
    ahb_expect(32'h1234_5604, 32'h1357_9BDF);

    // idle and busy transfers, and transfers to another slave
    for (int trans = 0; trans < 2; trans++) begin
      ahb_access(1, REG_SCRATCH, 32'hFFFF_FFFF, HSIZE_WORD, 2'(trans), data, error);
      if (error || ahb_waits != 0)
        fail($sformatf("htrans %0d: not a zero-wait okay", trans));
    end
    next_fcycle();
    hsel = 0;
    haddr = REG_SCRATCH;
    htrans = HTRANS_NONSEQ;
    hwrite = 1;
    next_fcycle();
    hwdata = 32'h0BAD_0BAD;
    htrans = HTRANS_IDLE;
    hwrite = 0;
    @(fclk_sample);
    if (!hreadyout || hresp)
      fail("unselected transfer got a response");
    next_fcycle();
    ahb_expect(REG_SCRATCH, 32'h1357_9BDF);

    // errors for sizes and addresses, writes to read-only registers ignored
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_expect_error(0, REG_SCRATCH, 3'(size));
        ahb_expect_error(1, REG_LANE_EN, 3'(size));
      end
    ahb_expect_error(0, 32'h1C);
    ahb_expect_error(0, 32'h20);
    ahb_expect_error(1, 32'h40);
    ahb_expect_error(0, 32'hFC);
    ahb_expect_error(0, 32'h02);
    ahb_expect_error(1, 32'h09);
    ahb_expect(REG_SCRATCH, 32'h1357_9BDF);
    ahb_expect(REG_LANE_EN, 32'h0000_FFFF);
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_CTRL_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_LENGTH, 32'h0);
    ahb_write(REG_FFR_LO, 32'h0);
    ahb_write(REG_FFR_HI, 32'h0);
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_CTRL_STATUS, 32'h0000_0002);
    ahb_expect(REG_LENGTH, 32'(VBYTES));
    ahb_expect(REG_FFR_LO, 32'hFFFF_FFFF);
    ahb_expect(REG_FFR_HI, 32'hFFFF_FFFF);

    // core registers follow the core
    next_cycle();
    init_registers();
    send_scalars(setlen(EW_HALF), NONE, 9, 0);
    send_scalars(whilelt(3, EW_BYTE), NONE, 0, 40);
    send_load(load(5, 1, EW_HALF, 1, 1, 3, 1), NONE, rng.vector(), element_fault(EW_HALF, 6));
    drain();
    ahb_expect(REG_LENGTH, 32'd18);
    ahb_expect(REG_FFR_LO, model.ffr[31:0]);
    ahb_expect(REG_FFR_HI, 32'(model.ffr >> 32));

    // the second of two back-to-back core transfers waits for the first one's acknowledge to fall
    core_pair(0, REG_LENGTH, 32'h0, 32'd18, REG_FFR_LO, model.ffr[31:0]);
    core_pair(0, REG_FFR_HI, 32'h0, 32'(model.ffr >> 32), REG_LENGTH, 32'd18);
    core_pair(1, REG_LANE_EN, 32'(model.lane_en), 32'h0, REG_LENGTH, 32'd18);

    // core reads close behind each other: across a zero-wait read, and after one and two idle cycles
    repeat (2)
      next_fcycle();
    read_chain('{REG_LENGTH, REG_ID, REG_FFR_LO, REG_LANE_EN, REG_FFR_HI}, '{0, 0, 0, 1, 2},
               '{32'(model.len), ID_VALUE, model.ffr[31:0], 32'(model.lane_en), 32'(model.ffr >> 32)});
    repeat (3)
      next_fcycle();
    read_chain('{REG_LENGTH, REG_SCRATCH, REG_FFR_LO}, '{0, 0, 0}, '{32'(model.len), 32'h1357_9BDF, model.ffr[31:0]});
    ahb_expect(REG_LANE_EN, 32'(model.lane_en));
    ahb_write(REG_LANE_EN, 32'hFFFF_A5A5);
    model.set_lanes(lanes_t'(32'hFFFF_A5A5));
    repeat (8)
      next_fcycle();
    ahb_expect(REG_LANE_EN, 32'(lanes_t'(32'hFFFF_A5A5)));
    ahb_expect(REG_CTRL_STATUS, 32'h0000_0002);
    next_cycle();
    lane_traffic(30);
    change_lanes('1);

    // dropped-return counter saturates at 255
    drain();
    for (int i = 0; i < 260; i++)
      junk(4'(i));
    drain();
    ahb_expect(REG_CTRL_STATUS, 32'h0000_FF02);

    // core registers answer error while the core is in reset
    next_cycle();
    core_reset_assert();
    ahb_expect_error(0, REG_LANE_EN);
    ahb_expect_error(1, REG_LANE_EN);
    ahb_expect_error(0, REG_CTRL_STATUS);
    ahb_expect_error(0, REG_LENGTH);
    ahb_expect_error(0, REG_FFR_LO);
    ahb_expect_error(0, REG_FFR_HI);
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_SCRATCH, 32'h1357_9BDF);
    next_cycle();
    core_reset_release();
    send(store(0));
    drain();
    ahb_expect(REG_CTRL_STATUS, 32'h0000_0002);
    ahb_expect(REG_LANE_EN, 32'h0000_FFFF);
    next_cycle();
    init_registers(1);
    check_state();
  endtask

  // random mix with a seed, back-pressure from holds and gaps
  task automatic test_random(int count, int gaps, int lane_period);
    init_registers();
    init_predicates();
    noise = 1;
    lsu_delay_max = delay_limit;
    lsu_junk_percent = junk_percent;
    for (int i = 0; i < count; i++) begin
      if (rng.chance(gaps))
        gap(rng.range(1, 4));
      random_pair();
      if (lane_period > 0 && i % lane_period == lane_period - 1) begin
        drain();
        if (rng.chance(50))
          change_lanes(rng.chance(20) ? lanes_t'(0) : lanes_t'(rng.next() | rng.next()), rng.range(3, 6));
        else
          change_lanes('1, rng.range(3, 6));
      end
      if (i % 1000 == 999)
        check_state();
    end
    check_state();
  endtask

  // dependent chains that keep the unit holding while the bench offers every cycle
  task automatic test_backpressure(int count);
    logic [4:0] last;
    init_registers();
    init_predicates();
    lsu_delay_min = 2;
    lsu_delay_max = 12;
    last = 0;
    for (int i = 0; i < count; i++) begin
      case (rng.range(0, 5))
        0: send(arith(6'(rng.range(0, 15)), 2'(rng.range(0, 2)), 5'(rng.range(0, 15)), last, 5'(rng.range(0, 15)),
                      rng.chance(50), rng.chance(50), 4'(rng.range(1, 9))),
                mac(2'(rng.range(0, 2)), last, 5'(rng.range(0, 15)), 5'(rng.range(0, 15))));
        1: begin
          last = 5'(rng.range(0, 15));
          send_load(load(last, 4'(i), 2'(rng.range(0, 2)), rng.chance(50), rng.chance(50), 4'(rng.range(1, 9)),
                         rng.chance(30)), NONE, rng.vector(), rng.chance(20) ? element_fault(EW_BYTE, rng.range(0, 63)) :
                    '0);
        end
        2: begin
          last = 5'(rng.range(0, 15));
          send(rng.chance(50) ? compact(last, 5'(rng.range(0, 15)), rng.chance(50), rng.chance(50), 4'(rng.range(1, 9))) :
               splice(last, 5'(rng.range(0, 15)), 5'(rng.range(0, 15)), rng.chance(50), rng.chance(50),
                      4'(rng.range(1, 9))));
        end
        3: send(rng.chance(50) ? compare(6'(rng.range(16, 21)), 2'(rng.range(0, 2)), 4'(rng.range(1, 9)), last,
                                         5'(rng.range(0, 15))) : pcnt(2'(rng.range(0, 2)), 1, 4'(rng.range(1, 9))));
        4: send(store(last, 2'(rng.range(0, 2)), rng.chance(50), 4'(rng.range(1, 9))),
                mac(2'(rng.range(0, 2)), 5'(rng.range(16, 31)), last, 5'(rng.range(0, 15))));
        default: begin
          send(rng.chance(50) ? setffr() : rdffr(4'(rng.range(1, 9))));
          if (rng.chance(30))
            send_scalars(setlen(2'(rng.range(0, 2))), NONE, 64'(rng.range(0, 70)), 0);
        end
      endcase
      if (rng.chance(10))
        last = 5'(rng.range(0, 15));
    end
    check_state();
  endtask

  // reset pulses with no clock edge inside them
  real fclk_edge_time;

  always @(posedge fclk)
    fclk_edge_time = $realtime;

  // rst_n low for width ns, from after_edge ns past the last clk edge
  task automatic core_pulse(real after_edge, real width);
    #(after_edge - ($realtime - clk_edge_time));
    rst_n = 0;
    board.core_reset();
    #(width);
    rst_n = 1;
  endtask

  task automatic fabric_pulse(real after_edge, real width);
    #(after_edge - ($realtime - fclk_edge_time));
    frst_n = 0;
    #(width);
    frst_n = 1;
  endtask

  // from just after the fall of the reset until edge 3 after its rise, polled every 20 ps
  task automatic watch_core_quiet(string label);
    bit reported;
    bit done;
    int edges;
    reported = 0;
    done = 0;
    edges = 0;
    wait (rst_n === 1'b0);
    #(0.001);
    fork
      begin
        wait (rst_n === 1'b1);
        repeat (3) begin
          @(posedge clk);
          edges++;
        end
        done = 1;
      end
      while (!done) begin
        if (!reported && {iss_ready, sts_valid, st_valid, sts_data} !== 19'h0) begin
          fail($sformatf("%s: iss_ready %b sts_valid %b st_valid %b status %h at %0.3f ns, %s", label, iss_ready,
                         sts_valid, st_valid, sts_data, $realtime, rst_n ? $sformatf("%0d clk edges after rst_n rose",
                         edges) : "rst_n low"));
          reported = 1;
        end
        #(0.02);
      end
    join
  endtask

  task automatic watch_fabric_quiet(string label);
    bit reported;
    bit done;
    int edges;
    reported = 0;
    done = 0;
    edges = 0;
    wait (frst_n === 1'b0);
    #(0.001);
    fork
      begin
        wait (frst_n === 1'b1);
        repeat (3) begin
          @(posedge fclk);
          edges++;
        end
        done = 1;
      end
      while (!done) begin
        if (!reported && hreadyout !== 1'b0) begin
          fail($sformatf("%s: hreadyout %b at %0.3f ns, %s", label, hreadyout, $realtime, frst_n ?
                         $sformatf("%0d fclk edges after frst_n rose", edges) : "frst_n low"));
          reported = 1;
        end
        #(0.02);
      end
    join
  endtask

  // a store offered through a 300 ps core reset, in the low and in the high phase of clk
  task automatic test_core_pulse();
    real edge_three_time;
    init_registers();
    drain();
    for (int round = 0; round < 2; round++) begin
      next_cycle();
      if (iss_ready !== 1'b1)
        fail("core pulse: iss_ready low in an idle unit");
      pair_requests.push_back({{NONE, store(5'(round))}, 64'h0, 64'h0, vector_t'('0), bytes_t'('0)});
      fork
        core_pulse(round == 0 ? clk_period / 2.0 + 0.1 : 0.1, 0.3);
        watch_core_quiet("store offered through a core reset pulse");
      join
      edge_three_time = $realtime;
      @(clk_sample);
      if (iss_ready !== 1'b1)
        fail("core pulse: iss_ready low before edge 4 after the reset");
      wait (pair_requests.size() == 0);
      if (last_accept_time < edge_three_time)
        fail($sformatf("core pulse: store taken at %0.3f ns, before edge 3 after the reset", last_accept_time));
      else if (last_accept_time > edge_three_time + clk_period)
        fail($sformatf("core pulse: store taken at %0.3f ns, after edge 4", last_accept_time));
      next_cycle();
      drain();
      send(arith(ALU_XOR, EW_WORD, 5'(round), 5'(round), 5'(round)));
      send(store(5'(round)));
      drain();
    end
    check_state();
  endtask

  // returns at the drive point of the cycle whose status holds the count 64 of a pcnt
  task automatic count_on_status();
    int waited;
    if (model.lane_en != '1)
      change_lanes('1);
    if (model.len != VBYTES)
      send_setlen(VBYTES);
    drain(2);
    send(pcnt(EW_BYTE));
    waited = 0;
    while (!(sts_valid === 1'b1 && sts_data === 16'h00C0) && waited < 12) begin
      next_cycle();
      waited++;
    end
    if (waited == 12)
      fail("bench: no count of 64 on the status");
  endtask

  // a 300 ps core reset while the status holds a count
  task automatic test_status_pulse();
    for (int round = 0; round < 2; round++) begin
      count_on_status();
      fork
        core_pulse(round == 0 ? clk_period / 2.0 + 0.1 : 0.1, 0.3);
        watch_core_quiet("count on the status through a core reset pulse");
      join
      next_cycle();
      send(pcnt(EW_BYTE));
      drain();
    end
    check_state();
  endtask

  // rst_n falls while the status holds a count: sts_valid and sts_data clear at once
  task automatic test_status_fall();
    real fall_points[3] = '{0.1, 0.588, 1.076};
    for (int round = 0; round < 3; round++) begin
      count_on_status();
      core_reset_assert(fall_points[round]);
      repeat (3)
        next_cycle();
      core_reset_release();
      send(pcnt(EW_BYTE));
      drain();
    end
    check_state();
  endtask

  // a 400 ps fabric reset in the low and in the high phase of fclk, then an access at edge 4
  task automatic test_fabric_pulse();
    for (int round = 0; round < 2; round++) begin
      ahb_write(REG_SCRATCH, 32'h5A5A_1000 + 32'(round));
      next_fcycle();
      fork
        fabric_pulse(round == 0 ? FCLK_PERIOD / 2.0 + 0.1 : 0.1, 0.4);
        watch_fabric_quiet("fabric reset pulse");
        begin
          wait (frst_n === 1'b0);
          wait (frst_n === 1'b1);
          repeat (3)
            @(fclk_sample);
          ahb_expect_at_once = 1;
          ahb_expect(REG_SCRATCH, 32'h0);
        end
      join
      ahb_expect(REG_LENGTH, 32'(model.len));
    end
    check_state();
  endtask

  // 400 ps fabric resets inside a data phase: in the high and the low phase of fclk, and across a rising edge
  localparam int TRANSFER_LIMIT = 40;
  real transfer_offsets[3] = '{0.3, 1.6, 2.3};
  int transfer_round = 0;
  int transfer_round_done = 0;
  bit transfer_cut;

  // two placements in each fclk cycle of the data phase, alternately in the high and the low phase
  function automatic real sweep_offset(int placement);
    int period;
    period = placement / 2;
    return period * FCLK_PERIOD + transfer_offsets[placement % 2 == 1 ? 2 : period % 2];
  endfunction

  task automatic transfer_deadline(int round, string label);
    repeat (TRANSFER_LIMIT)
      @(posedge fclk);
    if (transfer_round_done < round) begin
      fail($sformatf("%s: not over %0d fclk cycles after it began", label, TRANSFER_LIMIT));
      $display("BENCH FAIL ahb transfer hung by a fabric reset pulse");
      $finish;
    end
  endtask

  // the pulse starts offset ns after the edge that takes the address phase, and the next access takes edge 4
  task automatic pulsed_transfer(bit write, logic [31:0] addr, logic [31:0] wdata, real offset, string label,
                                 logic [31:0] next_addr, output logic [31:0] next_data);
    logic [31:0] data;
    bit error;
    transfer_round++;
    fork
      transfer_deadline(transfer_round, label);
    join_none
    fork
      begin
        ahb_access(write, addr, wdata, HSIZE_WORD, HTRANS_NONSEQ, data, error);
        transfer_cut = ahb_aborted;
      end
      begin
        do
          @(fclk_sample);
        while (!(hsel && htrans == HTRANS_NONSEQ && hready));
        @(posedge fclk);
        #(offset);
        frst_n = 0;
        #(0.4);
        frst_n = 1;
        repeat (3)
          @(fclk_sample);
        ahb_expect_at_once = 1;
        ahb_read(next_addr, next_data);
      end
      watch_fabric_quiet(label);
    join
    transfer_round_done = transfer_round;
  endtask

  task automatic test_fabric_transfer_pulse();
    logic [31:0] data;
    logic [31:0] value;
    string label;
    int kept;
    int written;
    int cut;
    bit done;
    init_registers(1);
    init_predicates();
    drain();

    // lane-enable writes with the core idle: the old enables or the new ones, whole
    kept = 0;
    written = 0;
    done = 0;
    for (int placement = 0; !done; placement++) begin
      value = model.lane_en == lanes_t'(32'h0000_3C3C) ? 32'h0000_FFFF : 32'h0000_3C3C;
      label = $sformatf("LANE_EN write cut by a fabric reset %0.1f ns into its data phase", sweep_offset(placement));
      pulsed_transfer(1, REG_LANE_EN, value, sweep_offset(placement), label, REG_LANE_EN, data);
      if (!transfer_cut) begin
        done = 1;
        if (data != value)
          fail($sformatf("LANE_EN write ended before the fabric reset, then read %h, exp %h", data, value));
      end
      else if (data == value)
        written++;
      else if (data == 32'(model.lane_en))
        kept++;
      else
        fail($sformatf("%s: LANE_EN %h, exp %h or %h", label, data, model.lane_en, value));
      model.set_lanes(lanes_t'(data));
    end
    if (kept == 0 || written == 0)
      fail($sformatf("bench: the LANE_EN sweep gave %0d kept and %0d written", kept, written));
    $display("LANE_EN writes cut by fabric reset pulses: %0d kept the old enables, %0d took the new ones", kept,
             written);
    next_cycle();
    change_lanes('1);

    // length reads with the core running
    cut = 0;
    fork
      begin
        done = 0;
        for (int placement = 0; !done; placement++) begin
          label = $sformatf("LENGTH read cut by a fabric reset %0.1f ns into its data phase", sweep_offset(placement));
          pulsed_transfer(0, REG_LENGTH, 32'h0, sweep_offset(placement), label, REG_LENGTH, data);
          if (data != 32'(model.len))
            fail($sformatf("%s: LENGTH then read %0d, exp %0d", label, data, model.len));
          if (transfer_cut)
            cut++;
          else
            done = 1;
        end
      end
      fabric_traffic(120);
    join
    if (cut == 0)
      fail("bench: no LENGTH read was cut by a fabric reset");
    $display("LENGTH reads cut by fabric reset pulses: %0d", cut);

    // fabric-domain accesses, whose one data cycle each pulse cuts
    foreach (transfer_offsets[i]) begin
      label = $sformatf("SCRATCH write cut by a fabric reset %0.1f ns into its data phase", transfer_offsets[i]);
      pulsed_transfer(1, REG_SCRATCH, 32'hC3C3_0000 + 32'(i), transfer_offsets[i], label, REG_SCRATCH, data);
      if (!transfer_cut)
        fail($sformatf("%s: completed", label));
      if (data != 32'h0)
        fail($sformatf("%s: SCRATCH then read %h, exp 0", label, data));
      label = $sformatf("ID read cut by a fabric reset %0.1f ns into its data phase", transfer_offsets[i]);
      pulsed_transfer(0, REG_ID, 32'h0, transfer_offsets[i], label, REG_ID, data);
      if (!transfer_cut)
        fail($sformatf("%s: completed", label));
      if (data != ID_VALUE)
        fail($sformatf("%s: ID then read %h", label, data));
    end
    check_state();
  endtask

  // A core-register access meets a short core reset. A0 is the fclk edge that takes the address phase, and
  // an isolated access is decided at the third clk edge after the next fclk edge.
  localparam int REFUSED = 0;
  localparam int PERFORMED = 1;
  localparam int EITHER = 2;

  real address_time;
  real pulse_start_time;
  real pulse_end_time;
  real decision_time;
  real access_end_time;
  logic [31:0] pulsed_rdata;
  bit pulsed_error;

  task automatic pulsed_access(bit write, logic [31:0] addr, logic [31:0] wdata, real offset, real width);
    fork
      begin
        ahb_access(write, addr, wdata, HSIZE_WORD, HTRANS_NONSEQ, pulsed_rdata, pulsed_error);
        access_end_time = $realtime;
      end
      begin
        do
          @(fclk_sample);
        while (!(hsel && htrans == HTRANS_NONSEQ && hready));
        @(posedge fclk);
        address_time = $realtime;
        fork
          begin
            #(offset);
            pulse_start_time = $realtime;
            rst_n = 0;
            board.core_reset();
            #(width);
            rst_n = 1;
            pulse_end_time = $realtime;
          end
          begin
            @(posedge fclk);
            #(0.001);
            repeat (3)
              @(posedge clk);
            decision_time = $realtime;
          end
        join
        repeat (4)
          @(posedge clk);
      end
    join
  endtask

  // Performed when the decision edge is edge 3 or later after rst_n rises, or the reset begins at or after
  // it. A rise within 10 ps of a clk edge leaves the edge count open.
  function automatic int pulsed_outcome();
    real edges;
    if (pulse_start_time >= decision_time)
      return PERFORMED;
    edges = (decision_time - pulse_end_time) / clk_period;
    if (edges - $floor(edges) < 0.01 / clk_period || $ceil(edges) - edges < 0.01 / clk_period)
      return EITHER;
    if (edges < 0.0 || $ceil(edges) <= 2.0)
      return REFUSED;
    return PERFORMED;
  endfunction

  // Lane-enable writes against core reset pulses over the whole transfer, with every width in fine steps up to
  // a little past the decision and one width in turn in coarse steps after it.
  task automatic test_lane_pulse();
    real widths[3] = '{0.5, 0.9, 1.3};
    real offset;
    bit fine;
    logic [31:0] data;
    string label;
    int outcome;
    int step;
    int placements;
    int refused;
    int written;
    int after_write;
    int after_reset;
    int open;
    open = 0;
    placements = 0;
    refused = 0;
    written = 0;
    after_write = 0;
    after_reset = 0;
    step = 0;
    offset = 0.3;
    decision_time = 0.0;
    address_time = 0.0;
    do begin
      fine = offset < decision_time - address_time + 1.3;
      for (int w = 0; w < 3; w++)
        if (fine || w == step % 3) begin
          pulsed_access(1, REG_LANE_EN, 32'h0000_118F, offset, widths[w]);
          ahb_read(REG_LANE_EN, data);
          placements++;
          outcome = pulsed_outcome();
          label = $sformatf("LANE_EN write with a %0.1f ns core reset %0.2f ns in", widths[w], offset);
          if (outcome == EITHER)
            open++;
          if (pulsed_error && outcome == PERFORMED)
            fail($sformatf("%s: error, exp okay", label));
          else if (!pulsed_error && outcome == REFUSED)
            fail($sformatf("%s: okay, exp error", label));
          if (pulse_start_time >= decision_time) begin
            after_write++;
            if (data == 32'h0000_FFFF)
              after_reset++;
            else if (data != 32'h0000_118F)
              fail($sformatf("%s, after the write: LANE_EN %h", label, data));
          end
          else if (pulsed_error) begin
            refused++;
            if (data != 32'h0000_FFFF)
              fail($sformatf("%s: error, but LANE_EN %h", label, data));
          end
          else begin
            written++;
            if (data != 32'h0000_118F)
              fail($sformatf("%s: okay, but LANE_EN %h", label, data));
          end
          model.set_lanes(lanes_t'(data));
        end
      step++;
      offset += fine ? 0.2 : 0.6;
    end while (pulse_start_time < access_end_time);
    $display("LANE_EN against core reset pulses: %0d placements, %0d error, %0d okay written, %0d after the write (%0d reset to FFFF), %0d with the edge count open",
             placements, refused, written, after_write, after_reset, open);
    if (refused == 0 || written == 0 || after_write == 0)
      fail("bench: the LANE_EN sweep missed the error, okay or after-write placements");
    next_cycle();
    change_lanes('1);
    check_state();
  endtask

  // LENGTH reads against core reset pulses: an error that leaves hrdata unchanged, the reset value when the read is
  // decided after the reset, or the old value when the reset begins after the decision
  task automatic test_read_pulse();
    real widths[2] = '{0.5, 1.3};
    real offset;
    logic [31:0] previous;
    string label;
    int outcome;
    int placements;
    int refused;
    placements = 0;
    refused = 0;
    offset = 0.3;
    do begin
      send_setlen(37);
      drain(4);
      previous = hrdata;
      pulsed_access(0, REG_LENGTH, 32'h0, offset, widths[placements % 2]);
      outcome = pulsed_outcome();
      label = $sformatf("LENGTH read with a %0.1f ns core reset %0.2f ns in", widths[placements % 2], offset);
      placements++;
      if (pulsed_error) begin
        refused++;
        if (outcome == PERFORMED)
          fail($sformatf("%s: error, exp okay", label));
        if (pulsed_rdata != previous)
          fail($sformatf("%s: error, and hrdata changed from %h to %h", label, previous, pulsed_rdata));
      end
      else if (outcome == REFUSED)
        fail($sformatf("%s: okay %0d, exp error", label, pulsed_rdata));
      else if (pulse_start_time >= decision_time && pulsed_rdata != 32'd37)
        fail($sformatf("%s, after the read: okay %0d, exp 37", label, pulsed_rdata));
      else if (pulse_start_time < decision_time && pulsed_rdata != 32'(VBYTES))
        fail($sformatf("%s: okay %0d, exp the reset value", label, pulsed_rdata));
      offset += 0.4;
    end while (pulse_start_time < access_end_time);
    $display("LENGTH against core reset pulses: %0d placements, %0d error", placements, refused);
    if (refused == 0)
      fail("bench: the LENGTH sweep met no error response");
    next_cycle();
    check_state();
  endtask

  // run selection
  int length;
  int gap_percent;
  int junk_percent;
  int delay_limit;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(longint'(seed));
    model = new();
    board = new(model);
    trace = $test$plusargs("trace");
    errors = 0;
    stores_seen = 0;
    bytes_compared = 0;
    bytes_unknown = 0;
    counts_seen = 0;
    completions_seen = 0;
    cycle = 0;
    core_reset_changes = 0;
    fabric_reset_changes = 0;
    core_mark = -1;
    fabric_mark = -1;
    cycles_in_run = 0;
    issue_reports = 0;
    last_accept_time = 0.0;
    last_issue_report_time = 0.0;
    monitor_on = 0;
    lsu_delay_min = 0;
    lsu_delay_max = 3;
    lsu_hold = 0;
    lsu_blocked = 1;
    lsu_junk_percent = 0;
    expect_at_once = 0;
    ahb_expect_at_once = 0;
    mix_load = 8;
    mix_network = 5;
    mix_length = 4;
    mix_mac = 70;
    noise = 1;
    void'($value$plusargs("mix_load=%d", mix_load));
    void'($value$plusargs("mix_network=%d", mix_network));
    void'($value$plusargs("mix_length=%d", mix_length));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("pairs=%d", length))
      length = test_name == "backpressure" ? 4000 : 5000;
    if (!$value$plusargs("gaps=%d", gap_percent))
      gap_percent = 15;
    if (!$value$plusargs("junk=%d", junk_percent))
      junk_percent = 0;
    if (!$value$plusargs("delay=%d", delay_limit))
      delay_limit = 4;
    power_on();
    split_names();
    foreach (run_names[i])
      if (!known_test(run_names[i])) begin
        $display("BENCH FAIL unknown test %s", run_names[i]);
        $finish;
      end
    foreach (run_names[i]) begin
      current_run = run_names[i];
      -> run_start;
      @(run_done);
    end
    run_end();
  end

  // +test= takes several names joined by commas, run one after another in one simulation
  string run_names[$];
  string current_run;

  function automatic bit known_test(string name);
    string names[18] = '{"workload", "predicate", "forward", "loads", "lanes", "compact", "core_reset", "fabric_reset",
                         "ahb", "random", "backpressure", "core_pulse", "status_pulse", "status_fall", "fabric_pulse",
                         "lane_pulse", "read_pulse", "fabric_transfer_pulse"};
    foreach (names[i])
      if (names[i] == name)
        return 1;
    return 0;
  endfunction

  function automatic void split_names();
    int first;
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name.getc(i) == 8'h2C) begin
        run_names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  // one process per run, so that each stays a modest routine in the compiled bench
  event run_start;
  event run_done;

  task automatic run_end();
    drain();
    $display("test %s seed %0d: %0d pairs in %0d cycles, %0d mismatches", test_name, seed, board.pair_count, cycle,
             errors);
    $display("checked %0d stores (%0d bytes compared, %0d unknown), %0d counts, %0d load completions, %0d drops",
             stores_seen, bytes_compared, bytes_unknown, counts_seen, completions_seen, board.drops_seen);
    $display("ahb data phases: %0d zero-wait, %0d core-domain, the longest okay %0d fclk cycles alone and %0d behind a core-domain access",
             phases_zero_wait, phases_core, longest_core[0], longest_core[1]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial
    forever begin
      @(run_start);
      if (current_run == "workload") begin
        test_workload();
        -> run_done;
      end
    end

  initial
    forever begin
      @(run_start);
      if (current_run == "predicate") begin
        test_predicate();
        -> run_done;
      end
    end

  initial
    forever begin
      @(run_start);
      if (current_run == "forward") begin
        test_forward();
        -> run_done;
      end
    end

  initial
    forever begin
      @(run_start);
      if (current_run == "loads") begin
        test_loads();
        -> run_done;
      end
    end

  initial
    forever begin
      @(run_start);
      if (current_run == "lanes") begin
        test_lanes();
        -> run_done;
      end
    end

  initial
    forever begin
      @(run_start);
      if (current_run == "compact") begin
        test_compact();
        -> run_done;
      end
    end

  initial
    forever begin
      @(run_start);
      if (current_run == "core_reset") begin
        test_core_reset();
        -> run_done;
      end
    end

  initial
    forever begin
      @(run_start);
      if (current_run == "fabric_reset") begin
        test_fabric_reset();
        -> run_done;
      end
    end

  initial
    forever begin
      @(run_start);
      if (current_run == "ahb") begin
        test_ahb();
        -> run_done;
      end
    end

  initial
    forever begin
      @(run_start);
      if (current_run == "random") begin
        test_random(length, gap_percent, 300);
        -> run_done;
      end
    end

  initial
    forever begin
      @(run_start);
      if (current_run == "backpressure") begin
        test_backpressure(length);
        -> run_done;
      end
    end

  initial
    forever begin
      @(run_start);
      if (current_run == "core_pulse") begin
        test_core_pulse();
        -> run_done;
      end
    end

  initial
    forever begin
      @(run_start);
      if (current_run == "status_pulse") begin
        test_status_pulse();
        -> run_done;
      end
    end

  initial
    forever begin
      @(run_start);
      if (current_run == "status_fall") begin
        test_status_fall();
        -> run_done;
      end
    end

  initial
    forever begin
      @(run_start);
      if (current_run == "fabric_pulse") begin
        test_fabric_pulse();
        -> run_done;
      end
    end

  initial
    forever begin
      @(run_start);
      if (current_run == "fabric_transfer_pulse") begin
        test_fabric_transfer_pulse();
        -> run_done;
      end
    end

  initial
    forever begin
      @(run_start);
      if (current_run == "lane_pulse") begin
        test_lane_pulse();
        -> run_done;
      end
    end

  initial
    forever begin
      @(run_start);
      if (current_run == "read_pulse") begin
        test_read_pulse();
        -> run_done;
      end
    end

endmodule
