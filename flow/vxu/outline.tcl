set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster $tile_master]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]

# tiles in lane order
set tiles {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile} {
    regexp {(\d+)} [$inst getName] -> lane
    lappend tiles [list $lane $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set lanes [llength $tiles]
if {$lanes % 2 != 0 || $lanes == 0} {
  error "outline: $lanes tiles, expected an even number"
}

# one row of tiles, half each side of the centre column
proc snap_up {value} {
  global grid_step
  return [expr {ceil($value / $grid_step - 1e-9) * $grid_step}]
}
set pitch [snap_up [expr {$tile_width + $channel}]]
set centre_gap [snap_up [expr {$centre_width + 2 * $channel}]]
set first_x [snap_up [expr {$core_margin_x + $channel}]]
set tile_y [expr {$core_margin_y + $south_band_rows * $row_height}]
set tile_x {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x [expr {$first_x + $lane * $pitch}]
  if {$lane >= $lanes / 2} {
    set x [expr {$x - $pitch + $tile_width + $centre_gap}]
  }
  lappend tile_x $x
}
set centre_x0 [expr {[lindex $tile_x [expr {$lanes / 2 - 1}]] + $tile_width + $channel}]
set centre_x1 [expr {[lindex $tile_x [expr {$lanes / 2}]] - $channel}]

set width [snap_up [expr {[lindex $tile_x end] + $tile_width + $channel + $core_margin_x}]]
set tile_rows [expr {round($tile_height / $row_height)}]
set height [expr {2 * $core_margin_y + ($south_band_rows + $tile_rows + $north_band_rows) * $row_height}]
puts [format "outline: %d tiles of %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $lanes $tile_width $tile_height $width $height [expr {$width / $height}]]
puts [format "outline: centre column %.3f to %.3f um" $centre_x0 $centre_x1]

set die_area [list 0 0 $width $height]
set core_area [list $core_margin_x $core_margin_y \
  [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]]
