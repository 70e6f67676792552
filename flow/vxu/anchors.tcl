# core side of the ahb-lite crossing
# The request synchronizer and the acknowledge register are fixed at the west side of the
# centre column, in the north band, so the wire from the slave at the west end is part of
# the crossing, which has a whole core period, and not of the core paths that the
# synchronized request starts.
set crossing_flops {}
foreach pattern {u_request_sync.stage u_request_sync.q acknowledge} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]
        && [string match "u_handshake.$pattern\$*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "anchors: [llength $found] flops for u_handshake.$pattern, expected one"
  }
  lappend crossing_flops {*}$found
}

set anchor_row [expr {round(($tile_y + $tile_height) / $row_height) + 2}]
set anchor_y [expr {$anchor_row * round($row_height * $dbu)}]
set anchor_x [expr {round(($centre_x0 + 4.32) * $dbu)}]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $anchor_y} {
    set anchor_orient [$row getOrient]
  }
}
foreach inst $crossing_flops {
  $inst setOrient $anchor_orient
  $inst setLocation $anchor_x $anchor_y
  $inst setPlacementStatus FIRM
  puts "anchors: [$inst getName] at [$inst getLocation]"
  set anchor_x [expr {$anchor_x + [[$inst getMaster] getWidth] + round(0.216 * $dbu)}]
}
