set block [ord::get_db_block]

# lane-enable flops
# Both copies load lane_en from the north edge. The north copy drives the root clock gate and
# cmp_bits, the south copy gates the 40 outputs on the south edge, so each sits near its loads.
set lane_flops {}
foreach iterm [[[$block findBTerm lane_en] getNet] getITerms] {
  if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $scan_flop]} {
    lappend lane_flops [$iterm getInst]
  }
}
if {[llength $lane_flops] != 2} {
  error "anchors: expected two lane-enable flops, found [llength $lane_flops]"
}
foreach lane_flop $lane_flops {
  set fraction [expr {[string match "*u_enable_south*" [$lane_flop getName]] ? $lane_flop_south_height : $lane_flop_north_height}]
  set lane_x [expr {round($width / 2.0 * $dbu)}]
  set lane_y [expr {round($fraction * $height / $row_height) * round($row_height * $dbu)}]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $lane_y} {
      $lane_flop setOrient [$row getOrient]
    }
  }
  $lane_flop setLocation $lane_x $lane_y
  $lane_flop setPlacementStatus FIRM
  puts "anchors: lane-enable flop [$lane_flop getName] at [$lane_flop getLocation]"
}
