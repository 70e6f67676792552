// bad case for the reset x check: st_data comes from vector registers that are not reset, so it is unknown before the first store
module reset_x_store_probe;

  always @(negedge reset_x_tb.clk) begin
    if (reset_x_tb.core_checking)
      reset_x_tb.expect_known("st_data", reset_x_tb.st_data);
  end

endmodule
