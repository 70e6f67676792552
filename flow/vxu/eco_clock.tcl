# Clock balance on the routed wires
# The tree was balanced at the clock-tree stage on estimated wires. Extracted after routing, pass
# 15's top registers arrived between 611.9 and 724.6 ps at SS and the tiles' registers between
# 700.7 and 759.7 ps, a flat skew of 147.8 ps against the plan's 100 ps. Here each sink of clk gets
# its flat arrival at the slow corner: a register its clock pin's, a tile its clock pin's plus the
# tile's registers' latency behind the pin. From the root down, each cell of the tree gets the
# delay buffers that bring its earliest sink nearest the window below the latest flat arrival
# without taking any of its sinks past the latest. A pass reads the arrivals once, before its
# buffers; a net that a buffer changes is then timed on its placement estimate (eco_procs.tcl), and
# a second pass reads all arrivals again and corrects what the first one's step estimate missed. On
# pass 15 the arrivals were read with the slew buffers' nets timed without wires, and the leaves
# that they split came out latest after the rerouting, 36 ps past the expected latest. Only delay
# is added: nothing that arrives late moves.
# The port budgets count from the top registers' mean arrival, so they follow.
source $::env(FLOW_DIR)/$design/tile_view.tcl

proc eco_clock_arrival {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk $corner]} {
    error "eco: no clk arrival at [get_full_name $pin] at $corner"
  }
  return [expr {[dict get $found clk $corner] * 1e12}]
}

# The tree of clk from its port, as dicts by cell name: parent, clock input pin, child cells,
# register clock pins and tile clock pins.
proc eco_clock_tree {} {
  set parents {}
  set inputs {}
  set children {}
  set registers {}
  set tiles {}
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  set queue [list [list [get_nets [$port_net getName]] ROOT]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parent
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[get_property $cell ref_name] eq $::tile_master} {
        dict lappend tiles $parent $pin
      } elseif {[get_property $pin is_register_clock]} {
        dict lappend registers $parent $pin
      } else {
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $outputs] != 1} {
          error "eco: $name on the tree of clk has [llength $outputs] outputs"
        }
        dict set parents $name $parent
        dict set inputs $name $pin
        dict lappend children $parent $name
        # the tree's dummy loads (clkload*) drive no net
        set out_net [get_nets -quiet -of_objects $outputs]
        if {$out_net ne "" && $out_net ne "NULL"} {
          lappend queue [list $out_net $name]
        }
      }
    }
  }
  return [dict create parent $parents input $inputs children $children registers $registers tiles $tiles]
}

proc eco_balance_clock {window_ps step_ps buffer corner tile_paths} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $tile_paths tile_min tile_max
  sta::worst_slack -max
  set tree [eco_clock_tree]
  set parents [dict get $tree parent]
  set children [dict get $tree children]
  set registers [dict get $tree registers]
  set tiles [dict get $tree tiles]
  # flat arrivals: the earliest and latest sink of each cell's own loads, and of all
  set latest -1e9
  set earliest 1e9
  set early {}
  set late {}
  set sinks {}
  foreach name [concat ROOT [dict keys $parents]] {
    set own_min 1e9
    set own_max -1e9
    foreach pin [expr {[dict exists $registers $name] ? [dict get $registers $name] : {}}] {
      set arrival [eco_clock_arrival $pin $corner]
      set own_min [expr {min($own_min, $arrival)}]
      set own_max [expr {max($own_max, $arrival)}]
      lappend sinks [list $arrival $arrival [get_full_name $pin]]
    }
    foreach pin [expr {[dict exists $tiles $name] ? [dict get $tiles $name] : {}}] {
      set arrival [eco_clock_arrival $pin $corner]
      set own_min [expr {min($own_min, $arrival + $tile_min)}]
      set own_max [expr {max($own_max, $arrival + $tile_max)}]
      lappend sinks [list [expr {$arrival + $tile_min}] [expr {$arrival + $tile_max}] [get_full_name $pin]]
    }
    dict set early $name $own_min
    dict set late $name $own_max
    dict set own $name [list $own_min $own_max]
    set earliest [expr {min($earliest, $own_min)}]
    set latest [expr {max($latest, $own_max)}]
  }
  foreach sink [lrange [lsort -real -index 1 -decreasing $sinks] 0 4] {
    puts [format "eco: clk late sink %s at %.1f ps" [lindex $sink 2] [lindex $sink 1]]
  }
  foreach sink [lrange [lsort -real -index 0 $sinks] 0 4] {
    puts [format "eco: clk early sink %s at %.1f ps" [lindex $sink 2] [lindex $sink 0]]
  }
  # each cell's earliest and latest sink over all that it drives, leaves first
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
      dict set early $parent [expr {min([dict get $early $parent], [dict get $early $name])}]
      dict set late $parent [expr {max([dict get $late $parent], [dict get $late $name])}]
    }
  }
  set floor [expr {$latest - $window_ps}]
  puts [format "eco: clk flat arrivals %.1f to %.1f ps at %s, skew %.1f ps, window from %.1f ps" $earliest \
    $latest $corner [expr {$latest - $earliest}] $floor]
  # From the root down, each cell gets as many delay steps as bring its earliest sink nearest the
  # window without taking its latest past the latest of all, counting the steps above it.
  set added [dict create ROOT 0.0]
  set count [llength [get_cells -quiet eco_clock_delay_*]]
  set first $count
  set new_min 1e9
  set new_max -1e9
  foreach name $order {
    if {$name ne "ROOT"} {
      set above [dict get $added [dict get $parents $name]]
      set want [expr {$floor - [dict get $early $name] - $above}]
      set room [expr {$latest - [dict get $late $name] - $above}]
      set steps [expr {min(round($want / $step_ps), int(floor($room / $step_ps)))}]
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
        puts [format "eco: %d delay steps before %s, sinks %.1f to %.1f ps" $steps $name \
          [expr {[dict get $early $name] + $above}] [expr {[dict get $late $name] + $above}]]
      }
      dict set added $name [expr {$above + max($steps, 0) * $step_ps}]
    }
    lassign [dict get $own $name] own_min own_max
    if {$own_min < 1e9} {
      set new_min [expr {min($new_min, $own_min + [dict get $added $name])}]
      set new_max [expr {max($new_max, $own_max + [dict get $added $name])}]
    }
  }
  puts [format "eco: %d clock delay buffers, clk flat arrivals expected at %.1f to %.1f ps at %s" \
    [expr {$count - $first}] $new_min $new_max $corner]
  return [expr {$count - $first}]
}
