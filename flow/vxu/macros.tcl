# tiles, all R0, on the south edge of the tile row
foreach entry $tiles x $tile_x {
  set inst [lindex $entry 1]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($tile_y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# channels between tiles and at the ends of the row carry power only
set row_y0 [expr {$tile_y}]
set row_y1 [expr {$tile_y + $tile_height}]
set edges [list $core_margin_x]
foreach x $tile_x {
  lappend edges $x [expr {$x + $tile_width}]
}
lappend edges [expr {$width - $core_margin_x}]
foreach {x0 x1} $edges {
  if {$x1 - $x0 > 2 * $pitch - 2 * $tile_width} {
    create_blockage -region [list $x0 $row_y0 $centre_x0 $row_y1]
    create_blockage -region [list $centre_x1 $row_y0 $x1 $row_y1]
  } else {
    create_blockage -region [list $x0 $row_y0 $x1 $row_y1]
  }
}
