# four chains on clk, cut by x so that each keeps to about one byte column
set scan_chains {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend scan_chains [dict create clock clk tiles {}]
}
set scan_kept_flops {}
set scan_port_buffer BUFx2_ASAP7_75t_L
