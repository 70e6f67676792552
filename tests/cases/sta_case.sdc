# a period far below what any path needs, so that every slack is negative
create_clock -name clk -period 100 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk 20 [get_ports {iss_valid ld_data*}]
set_output_delay -clock clk 20 [get_ports {sts_* st_data*}]
