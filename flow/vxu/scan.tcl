# chains 0 to 15 on clk, chain c through chain c mod 4 of the tiles 4 (c div 4) to 4 (c div 4) + 3
set scan_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set group [expr {$chain / 4}]
  set tiles {}
  for {set tile [expr {4 * $group}]} {$tile < 4 * $group + 4} {incr tile} {
    lappend tiles "gen_lane\[$tile\].u_lane" [expr {$chain % 4}]
  }
  lappend scan_chains [dict create clock clk tiles $tiles]
}

# chain 16 on fclk
lappend scan_chains [dict create clock fclk tiles {}]

# synchronizer stages stay plain flops and join no chain
set scan_kept_flops {u_core_reset.u_sync.* u_fabric_reset.u_sync.* u_handshake.u_*_sync.*}

set scan_port_buffer BUFx2_ASAP7_75t_L
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_tile_clock clk
