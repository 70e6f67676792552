# Clock trim on both edges of clk, in the eco_fix stage
# eco_clock.tcl balances the rising edge of clk, the one that the flops capture on. The falling edge
# reaches the sinks through the same cells, but a clock gate passes it later than the rising one:
# on the third build's sign-off netlists (flat skew check at SS) the sinks behind the top's clock
# gates had their falling edge 65 to 77 ps after their rising one, the top's other registers 38 to
# 60 ps and the tiles' registers 37 to 50 ps. With the rising edge balanced to 84.8 ps, the falling
# edge spread over 110.5 ps (745.7 to 856.2 ps, the latest on the network's output words behind
# their gates, the earliest on its input registers), against the plan's 100 ps of skew for each
# edge. This stage's trim therefore reads every sink at both edges: the latest sinks of each edge
# come earlier by SLVT swaps on their clock cells, and the delay steps bring the earliest sinks of
# each edge into the window below that edge's latest, without taking any sink of either edge past
# its edge's latest. The ECO's own balance (eco.tcl) stays on the rising edge, since its full
# rerouting moves the arrivals again.

# The tiles' registers behind the tile's clock pin at SS, for each edge, in ps: the flat clock-skew
# check of the third build's sign-off netlists and parasitics against the pin arrivals of the same
# routing read here (eco_trim.odb with eco_fix.spef).
# Over the 16 tiles: rise 223.4 to 244.4 ps, fall 233.5 to 266.9 ps. The rising edge's figures replace,
# in this stage, the ECO's older 232.0 to 259.2 ps (eco_settings.tcl), which set the tiles' latest
# 14.8 ps too late.
set eco_tile_clock_edge_paths_ps {rise {223.4 244.4} fall {233.5 266.9}}

# On the first both-edge trim (window 90 ps) the rerouted clock came out at rise 704.5 to 785.0 ps
# and fall 744.7 to 855.5 ps, where the balance had expected 711.9 to 799.7 and 760.6 to 850.1 ps:
# a delay step's nets are routed again, and so is the net of its cell's parent, whose other branches
# moved by up to 16 ps. A second pass on the first pass's cells reads those nets on placement
# estimates, which put the input gate's branches 45 ps earlier than before its steps, so the stage
# balances once, to a window 10 ps inside the ECO's, and leaves the rest of the 100 ps to that move.
set eco_fix_edge_window_ps [expr {$eco_fix_clock_window_ps - 10}]
set eco_fix_edge_passes 1

# Off: neither both-edge trim run has given a build that was signed off (the first left the falling
# edge at 110.8 ps on its extracted wires, see the run record of the clock edges), so eco_fix keeps the
# rising-edge trim of the third build. Set to 1 to trim both edges.
set eco_fix_clock_edges 0

proc eco_clock_edge_arrival {pin corner edge} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge 1]
  if {![dict exists $found clk $corner]} {
    error "eco_fix: no clk $edge arrival at [get_full_name $pin] at $corner"
  }
  return [expr {[dict get $found clk $corner] * 1e12}]
}

# Every sink of the tree at both edges: {edge early late parent name kind}, a tile's clock pin with
# the earliest and latest of its registers behind it.
proc eco_edge_sinks {tree corner tile_paths} {
  sta::worst_slack -max
  set sinks {}
  foreach edge {rise fall} {
    lassign [dict get $tile_paths $edge] tile_min tile_max
    dict for {parent pins} [dict get $tree registers] {
      foreach pin $pins {
        set arrival [eco_clock_edge_arrival $pin $corner $edge]
        lappend sinks [list $edge $arrival $arrival $parent [get_full_name $pin] register]
      }
    }
    dict for {parent pins} [dict get $tree tiles] {
      foreach pin $pins {
        set arrival [eco_clock_edge_arrival $pin $corner $edge]
        lappend sinks [list $edge [expr {$arrival + $tile_min}] [expr {$arrival + $tile_max}] $parent \
          [get_full_name $pin] tile]
      }
    }
  }
  return $sinks
}

# {edge {low high}} over the sinks
proc eco_edge_spans {sinks} {
  set spans {rise {1e9 -1e9} fall {1e9 -1e9}}
  foreach sink $sinks {
    lassign $sink edge early late
    lassign [dict get $spans $edge] low high
    dict set spans $edge [list [expr {min($low, $early)}] [expr {max($high, $late)}]]
  }
  return $spans
}

proc eco_edge_report {spans} {
  set text {}
  foreach edge {rise fall} {
    lassign [dict get $spans $edge] low high
    lappend text [format "%s %.1f to %.1f ps (%.1f)" $edge $low $high [expr {$high - $low}]]
  }
  return [join $text ", "]
}

# The latest sinks of each edge come earlier, towards the tiles' latest of that edge: the clock
# cells of the sink furthest past its edge's target, leaf first, go to SLVT, each swap kept if that
# edge's latest arrival falls, no edge's earliest falls, the hold TNS does not worsen and setup
# keeps its floor.
proc eco_trim_clock_late_edges {corner tile_paths setup_floor_ps tries} {
  set tree [eco_clock_tree]
  set parents [dict get $tree parent]
  set setup_floor [expr {min([sta::worst_slack -max], $setup_floor_ps)}]
  set sinks [eco_edge_sinks $tree $corner $tile_paths]
  set targets {rise -1e9 fall -1e9}
  foreach sink $sinks {
    if {[lindex $sink 5] eq "tile"} {
      set edge [lindex $sink 0]
      dict set targets $edge [expr {max([dict get $targets $edge], [lindex $sink 2])}]
    }
  }
  if {[dict get $targets rise] < 0} {
    error "eco_fix: no tile clock pin on the tree of clk"
  }
  set spans [eco_edge_spans $sinks]
  puts [format "eco_fix: clk flat arrivals at %s: %s; the tiles' latest rise %.1f, fall %.1f ps" $corner \
    [eco_edge_report $spans] [dict get $targets rise] [dict get $targets fall]]
  set tried {}
  set kept 0
  for {set try 0} {$try < $tries} {incr try} {
    # the sink furthest past its edge's target
    set worst {}
    set excess 0.0
    foreach sink $sinks {
      set over [expr {[lindex $sink 2] - [dict get $targets [lindex $sink 0]]}]
      if {$over > $excess} {
        set name [lindex $sink 3]
        while {$name ne "ROOT" && [dict exists $tried $name]} {
          set name [dict get $parents $name]
        }
        if {$name ne "ROOT"} {
          set excess $over
          set worst [list {*}$sink $name]
        }
      }
    }
    if {![llength $worst]} {
      break
    }
    lassign $worst edge early late parent sink_name kind name
    dict set tried $name 1
    set tns [sta::total_negative_slack -min]
    set inst [sta::sta_to_db_inst [sta::find_instance $name]]
    set master [swap_master [$inst getName] SL]
    if {$master eq ""} {
      continue
    }
    set trial [eco_edge_sinks $tree $corner $tile_paths]
    set new_spans [eco_edge_spans $trial]
    set keep [expr {[lindex [dict get $new_spans $edge] 1] < [lindex [dict get $spans $edge] 1] - 0.05
      && [sta::total_negative_slack -min] >= $tns - 0.01 && [sta::worst_slack -max] >= $setup_floor}]
    foreach other {rise fall} {
      if {[lindex [dict get $new_spans $other] 0] < [lindex [dict get $spans $other] 0] - 0.05} {
        set keep 0
      }
    }
    if {$keep} {
      lappend ::swaps [$inst getName] [[$inst getMaster] getName]
      incr kept
      set sinks $trial
      set spans $new_spans
      puts [format "eco_fix: clk trim %s to SL for the %s edge at %s, %s" $name $edge $sink_name \
        [eco_edge_report $spans]]
    } else {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  puts [format "eco_fix: clk trim on both edges: %d swaps, %s at %s" $kept [eco_edge_report $spans] $corner]
  return $kept
}

# Delay steps on both edges: from the root down, each cell gets the steps that bring its earliest
# sink of either edge into that edge's window below its latest, rounded up, as far as no sink of
# either edge passes its edge's latest. A step delays both edges by about the same.
proc eco_balance_clock_edges {window_ps step_ps buffer corner tile_paths} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tree [eco_clock_tree]
  set parents [dict get $tree parent]
  set children [dict get $tree children]
  set sinks [eco_edge_sinks $tree $corner $tile_paths]
  set spans [eco_edge_spans $sinks]
  # each cell's own earliest and latest sink at each edge, then over all that it drives
  set early {}
  set late {}
  set own {}
  foreach name [concat ROOT [dict keys $parents]] {
    foreach edge {rise fall} {
      dict set early $name $edge 1e9
      dict set late $name $edge -1e9
    }
  }
  foreach sink $sinks {
    lassign $sink edge low high parent
    dict set early $parent $edge [expr {min([dict get $early $parent $edge], $low)}]
    dict set late $parent $edge [expr {max([dict get $late $parent $edge], $high)}]
  }
  set own $early
  set own_late $late
  set order [list ROOT]
  for {set index 0} {$index < [llength $order]} {incr index} {
    set name [lindex $order $index]
    if {[dict exists $children $name]} {
      lappend order {*}[dict get $children $name]
    }
  }
  foreach name [lreverse $order] {
    if {$name ne "ROOT"} {
      set parent [dict get $parents $name]
      foreach edge {rise fall} {
        dict set early $parent $edge [expr {min([dict get $early $parent $edge], [dict get $early $name $edge])}]
        dict set late $parent $edge [expr {max([dict get $late $parent $edge], [dict get $late $name $edge])}]
      }
    }
  }
  puts [format "eco_fix: clk flat arrivals at %s: %s, window %.0f ps on each edge" $corner \
    [eco_edge_report $spans] $window_ps]
  set added [dict create ROOT 0.0]
  set count [llength [get_cells -quiet eco_clock_delay_*]]
  set first $count
  set expected {rise {1e9 -1e9} fall {1e9 -1e9}}
  foreach name $order {
    if {$name ne "ROOT"} {
      set above [dict get $added [dict get $parents $name]]
      set want -1e9
      set room 1e9
      foreach edge {rise fall} {
        lassign [dict get $spans $edge] low high
        set want [expr {max($want, $high - $window_ps - [dict get $early $name $edge] - $above)}]
        set room [expr {min($room, $high - [dict get $late $name $edge] - $above)}]
      }
      set steps [expr {min(int(ceil($want / $step_ps - 1e-6)), int(floor($room / $step_ps)))}]
      set input [dict get $tree input $name]
      set cell [sta::sta_to_db_inst [get_cells -of_objects $input]]
      lassign [$cell getLocation] x y
      for {set step 0} {$step < $steps} {incr step} {
        set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer -load_pins [list $input] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name eco_clock_delay_$count -net_name eco_clock_delay_net_$count]]
        [[$inst getFirstOutput] getNet] setSigType CLOCK
        set input [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] 0]
        incr count
      }
      if {$steps > 0} {
        puts [format "eco_fix: %d delay steps before %s, rise %.1f to %.1f ps, fall %.1f to %.1f ps" $steps $name \
          [expr {[dict get $early $name rise] + $above}] [expr {[dict get $late $name rise] + $above}] \
          [expr {[dict get $early $name fall] + $above}] [expr {[dict get $late $name fall] + $above}]]
      }
      dict set added $name [expr {$above + max($steps, 0) * $step_ps}]
    }
    foreach edge {rise fall} {
      set own_low [dict get $own $name $edge]
      if {$own_low < 1e9} {
        lassign [dict get $expected $edge] low high
        dict set expected $edge [list [expr {min($low, $own_low + [dict get $added $name])}] \
          [expr {max($high, [dict get $own_late $name $edge] + [dict get $added $name])}]]
      }
    }
  }
  puts [format "eco_fix: %d clock delay buffers on both edges, clk flat arrivals expected at %s" \
    [expr {$count - $first}] [eco_edge_report $expected]]
  return [expr {$count - $first}]
}
