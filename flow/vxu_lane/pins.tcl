source $::env(FLOW_DIR)/pin_procs.tcl

# byte columns, byte 0 at the west
set byte_width [expr {($width - 2 * $core_margin_x) / 4.0}]
set byte_columns {}
for {set byte 0} {$byte < 4} {incr byte} {
  set x0 [expr {$core_margin_x + $byte * $byte_width}]
  lappend byte_columns [list $x0 [expr {$x0 + $byte_width}]]
}

# south edge: load, store, gather and scatter bits under their byte column
for {set byte 0} {$byte < 4} {incr byte} {
  set names {}
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend names "ld_data\[$bit\]" "scat_data\[$bit\]" "gather_data\[$bit\]" "st_data\[$bit\]"
  }
  lappend names "ld_fault\[$byte\]" "fault_bits\[$byte\]" "scat_we\[$byte\]" "st_strb\[$byte\]"
  lassign [lindex $byte_columns $byte] x0 x1
  spread_pins $names south [expr {$x0 + 0.6}] [expr {$x1 - 0.6}]
}
set south_middle [expr {$width / 2.0}]
spread_pins [concat scat_valid [bus scat_vd 4]] south [expr {$south_middle - 0.5}] \
  [expr {$south_middle + 0.5}]

# north edge: byte masks over their column, operations between the columns, clock in the middle
set byte_centres {}
for {set byte 0} {$byte < 4} {incr byte} {
  set names {}
  foreach port {mask_alu mask_mac mask_len ldw_we ldw_sel cmp_bits} {
    lappend names "$port\[$byte\]"
  }
  lassign [lindex $byte_columns $byte] x0 x1
  set centre [expr {($x0 + $x1) / 2.0}]
  lappend byte_centres $centre
  spread_pins $names north [expr {$centre - 1.5}] [expr {$centre + 1.5}]
}
set alu_names [concat op_alu_valid [bus op_alu_code 5] [bus op_alu_ew 1] op_alu_zero op_alu_wen \
  op_alu_local [bus op_alu_vd 4] [bus op_alu_vs1 4] [bus op_alu_vs2 4]]
set mac_names [concat op_mac_valid [bus op_mac_code 1] op_mac_zero op_mac_local \
  [bus op_mac_vd 4] [bus op_mac_vs1 4] [bus op_mac_vs2 4]]
set load_names [concat ldw_valid [bus ldw_vd 4]]
set middle [expr {$width / 2.0}]
spread_pins $alu_names north [expr {[lindex $byte_centres 0] + 2}] [expr {[lindex $byte_centres 1] - 2}]
spread_pins [list core_rst_n clk lane_en] north [expr {$middle - 1.0}] [expr {$middle + 1.0}]
spread_pins [concat $load_names $mac_names] north [expr {[lindex $byte_centres 2] + 2}] \
  [expr {[lindex $byte_centres 3] - 2}]

# west edge: scan, at the south end, so that the top reaches the pins from the south band
spread_pins [concat scan_en [bus scan_in 3] [bus scan_out 3]] west 1.0 5.0

check_all_pins_placed
