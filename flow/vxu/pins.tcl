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

# north edge over the centre: scalars, issue channel and status
# Every third M5 track keeps the 243 pins within the centre column, above the skid buffer
# that takes them, so none of their wires runs along the band over a tile.
set issue_names [concat [bus iss_scalar_a 63] [bus iss_scalar_b 63] [bus iss_op 95] iss_valid \
  iss_ready sts_valid [bus sts_data 15]]
set issue_pitch [expr {3 * [[$tech findLayer $pin_layer_vertical] getPitch] / double($dbu)}]
set issue_span [expr {[llength $issue_names] * $issue_pitch}]
spread_pins $issue_names north [expr {$middle - $issue_span / 2}] [expr {$middle + $issue_span / 2}]

# west edge, listed from north to south
# ahb-lite, clocks and resets beside the north band at every second M4 track, scan beside
# the south band
set ahb_inputs [concat hsel [bus haddr 31] [bus htrans 1] hwrite [bus hsize 2] [bus hburst 2] \
  [bus hprot 3] hmastlock [bus hwdata 31] hready]
set west_names [concat fclk frst_n $ahb_inputs [bus hrdata 31] hreadyout hresp clk rst_n]
set west_pitch [expr {2 * [[$tech findLayer $pin_layer_horizontal] getPitch] / double($dbu)}]
set west_span [expr {[llength $west_names] * $west_pitch}]
set north_band_middle [expr {($tile_y + $tile_height + $height - $core_margin_y) / 2}]
spread_pins $west_names west [expr {$north_band_middle + $west_span / 2}] \
  [expr {$north_band_middle - $west_span / 2}]
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
    lappend chain_ports [$bterm getName]
  }
}
set scan_names [concat scan_en scan_mode [lsort -dictionary $chain_ports]]
spread_pins $scan_names west $tile_y $core_margin_y

check_all_pins_placed
