source $::env(FLOW_DIR)/pin_procs.tcl

# south edge: each tile's load and store bits right below their tile pins
set data_ports {ld_data st_data ld_fault st_strb}
foreach port $data_ports {
  set bits_per_tile($port) 0
  foreach mterm [$tile getMTerms] {
    if {[string match "$port\\\[*" [$mterm getName]]} {
      incr bits_per_tile($port)
    }
  }
}
foreach entry $tiles x $tile_x {
  set lane [lindex $entry 0]
  foreach port $data_ports {
    for {set bit 0} {$bit < $bits_per_tile($port)} {incr bit} {
      set pin [lindex [[$tile findMTerm "$port\[$bit\]"] getMPins] 0]
      set rect [lindex [$pin getGeometry] 0]
      set centre [expr {$x + ([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}]
      set top_bit [expr {$lane * $bits_per_tile($port) + $bit}]
      edge_pin "$port\[$top_bit\]" south $centre pin_tracks
    }
  }
}

# south edge centre: load tag and valids
set middle [expr {($centre_x0 + $centre_x1) / 2.0}]
spread_pins [concat ld_valid [bus ld_tag 3] st_valid] south [expr {$middle - 2}] [expr {$middle + 2}]

# north edge over the centre: issue channel and status
set issue_names [concat iss_valid iss_ready [bus iss_op 95] [bus iss_scalar_a 63] \
  [bus iss_scalar_b 63] sts_valid [bus sts_data 15]]
spread_pins $issue_names north [expr {$centre_x0 - 20}] [expr {$centre_x1 + 20}]

# west edge: ahb-lite, clocks and resets beside the north band, scan beside the south band
set ahb_names [concat hsel [bus haddr 31] [bus htrans 1] hwrite [bus hsize 2] [bus hburst 2] \
  [bus hprot 3] hmastlock [bus hwdata 31] hready [bus hrdata 31] hreadyout hresp]
set north_band_y0 [expr {$tile_y + $tile_height}]
spread_pins [concat clk rst_n fclk frst_n $ahb_names] west $north_band_y0 \
  [expr {$height - $core_margin_y}]
set scan_names [list scan_en scan_mode]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
    lappend scan_names [$bterm getName]
  }
}
spread_pins [lsort -dictionary $scan_names] west $core_margin_y $tile_y

check_all_pins_placed
