// bad case for the reset x check: a zero-delay loop that stops simulated time, so only the wall-clock limit ends the run
module reset_x_hang_probe;

  initial begin
    wait (reset_x_tb.rst_n === 1'b1);
    forever #0;
  end

endmodule
