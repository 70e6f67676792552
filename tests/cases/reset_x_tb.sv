`timescale 1ps / 1ps

module reset_x_tb;
  import vxu_pkg::*;

  localparam int CLK_HALF = 588;
  localparam int FCLK_HALF = 1250;
  localparam int RESET_CYCLES = 6;
  localparam int RUN_CYCLES = 20;
  localparam int WATCHDOG = 200_000;

  logic                   clk = 1'b0;
  logic                   fclk = 1'b0;
  logic                   rst_n;
  logic                   frst_n;

  logic                   iss_valid = 1'b0;
  logic                   iss_ready;
  logic [95:0]            iss_op = '0;
  logic [63:0]            iss_scalar_a = '0;
  logic [63:0]            iss_scalar_b = '0;
  logic                   sts_valid;
  logic [15:0]            sts_data;
  logic                   ld_valid = 1'b0;
  logic [3:0]             ld_tag = '0;
  logic [VLEN-1:0]        ld_data = '0;
  logic [VLEN/8-1:0]      ld_fault = '0;
  logic                   st_valid;
  logic [VLEN-1:0]        st_data;
  logic [VLEN/8-1:0]      st_strb;
  logic                   hsel = 1'b0;
  logic [31:0]            haddr = '0;
  logic [1:0]             htrans = '0;
  logic                   hwrite = 1'b0;
  logic [2:0]             hsize = '0;
  logic [2:0]             hburst = '0;
  logic [3:0]             hprot = '0;
  logic                   hmastlock = 1'b0;
  logic [31:0]            hwdata = '0;
  logic                   hready = 1'b0;
  logic [31:0]            hrdata;
  logic                   hreadyout;
  logic                   hresp;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  int checks = 0;
  int errors = 0;
  int reset_checks = 0;
  bit core_checking = 1'b0;
  bit fabric_checking = 1'b0;

  always #CLK_HALF clk = ~clk;
  always #FCLK_HALF fclk = ~fclk;

  vxu dut (.*);

  // narrower values are zero-extended, so only their own bits can be unknown
  task automatic expect_known(input string name, input logic [511:0] value);
    checks++;
    if ((^value) === 1'bx) begin
      errors++;
      $display("reset_x: FAIL %s is unknown at %0t ps", name, $time);
    end
  endtask

  task automatic expect_value(input string name, input logic [511:0] value, input logic [511:0] expected);
    checks++;
    if (value !== expected) begin
      errors++;
      $display("reset_x: FAIL %s is %h at %0t ps, expected %h", name, value, $time, expected);
    end
  endtask

  // core outputs, sampled away from the clk edge
  always @(negedge clk) begin
    if (core_checking) begin
      expect_known("iss_ready", iss_ready);
      expect_known("sts_valid", sts_valid);
      expect_known("st_valid", st_valid);
      expect_known("sts_data", sts_data);
      if (sts_valid === 1'b0)
        expect_value("sts_data while sts_valid is 0", sts_data, '0);
      if (rst_n === 1'b0) begin
        reset_checks++;
        expect_value("iss_ready in reset", iss_ready, '0);
        expect_value("sts_valid in reset", sts_valid, '0);
        expect_value("st_valid in reset", st_valid, '0);
      end
    end
  end

  // fabric outputs
  always @(negedge fclk) begin
    if (fabric_checking) begin
      expect_known("hreadyout", hreadyout);
      expect_known("hresp", hresp);
      if (frst_n === 1'b0) begin
        reset_checks++;
        expect_value("hreadyout in reset", hreadyout, '0);
      end
    end
  end

  initial begin
    #WATCHDOG;
    $display("reset_x: FAIL watchdog at %0t ps", $time);
    $finish;
  end

  // both resets from time zero, checked after the first edge of each clock
  initial begin
    rst_n = 1'b0;
    frst_n = 1'b0;
    @(posedge clk);
    core_checking = 1'b1;
  end

  initial begin
    @(posedge fclk);
    fabric_checking = 1'b1;
  end

  // release each reset a quarter cycle after an edge of its own clock
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_HALF / 2);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge fclk);
    #(FCLK_HALF / 2);
    frst_n = 1'b1;
  end

  initial begin
    wait (rst_n === 1'b1 && frst_n === 1'b1);
    repeat (RUN_CYCLES) @(negedge clk);
    @(posedge clk);
    core_checking = 1'b0;
    fabric_checking = 1'b0;
    #1;
    $display("reset_x: %0d checks, %0d in reset, %0d failures", checks, reset_checks, errors);
    $finish;
  end

endmodule
