set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# one pin on an edge, on the nearest free track of the edge's pin layer
proc edge_pin {name edge position used_var} {
  global block tech dbu width height pin_layer_vertical pin_layer_horizontal
  upvar $used_var used
  if {$edge in {north south}} {
    set layer [$tech findLayer $pin_layer_vertical]
    set tracks [[$block findTrackGrid $layer] getGridX]
  } else {
    set layer [$tech findLayer $pin_layer_horizontal]
    set tracks [[$block findTrackGrid $layer] getGridY]
  }
  set pin_width [expr {[$layer getWidth] / double($dbu)}]
  set pin_length [expr {4 * [$layer getPitch] / double($dbu)}]
  set target [expr {round($position * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  if {[info exists used($edge,$best)]} {
    error "pins: $name and $used($edge,$best) share a track on the $edge edge"
  }
  set used($edge,$best) $name
  set coordinate [expr {$best / double($dbu)}]
  switch $edge {
    north {
      set location [list $coordinate $height]
      set size [list $pin_width $pin_length]
    }
    south {
      set location [list $coordinate 0]
      set size [list $pin_width $pin_length]
    }
    west {
      set location [list 0 $coordinate]
      set size [list $pin_length $pin_width]
    }
    east {
      set location [list $width $coordinate]
      set size [list $pin_length $pin_width]
    }
  }
  place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size \
    -force_to_die_boundary
}

# pins spread evenly between two points of one edge
proc spread_pins {names edge from to} {
  global pin_tracks
  set step [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    edge_pin $name $edge [expr {$from + ($index + 0.5) * $step}] pin_tracks
    incr index
  }
}

proc bus {name msb {lsb 0}} {
  set bits {}
  for {set i $lsb} {$i <= $msb} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc check_all_pins_placed {} {
  global block
  foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "pins: port [$bterm getName] has no place"
    }
  }
}
