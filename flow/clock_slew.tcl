# clock-pin slew at TT, shared by the swap-only trim and the patch stage
# The sign-off bounds the slew at every clock pin (register clock pins and the tiles' clk pins) at
# the typical corner by 60 ps, a bound that neither the constraints nor the clock repair at SS carry.
set clock_pin_slew_limit_ps 60.0

proc clock_sink_pins {} {
  set pins [all_registers -clock_pins]
  foreach cell [get_cells -filter "ref_name == vxu_lane"] {
    set pin [$cell find_pin clk]
    if {$pin eq "NULL" || $pin eq ""} {
      error "clock_slew: no clk pin on [get_full_name $cell]"
    }
    lappend pins $pin
  }
  return $pins
}

proc tt_slew_ps {pin} {
  sta::redirect_string_begin
  report_slews -corner TT -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
    error "clock_slew: unparsed slew report at [get_full_name $pin]: $text"
  }
  return [expr {max($rise_max, $fall_max)}]
}

proc clock_slew_violators {limit_ps} {
  set over {}
  set pins [clock_sink_pins]
  foreach pin $pins {
    set slew [tt_slew_ps $pin]
    if {$slew > $limit_ps} {
      lappend over [get_full_name $pin] $slew
    }
  }
  puts [format "clock_slew: %d clock pins, %d over %.2f ps at TT" [llength $pins] [expr {[llength $over] / 2}] $limit_ps]
  return $over
}
