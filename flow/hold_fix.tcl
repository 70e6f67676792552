# hold repair rounds
# repair_timing -hold stalls with endpoints left (RSZ-0064), and a second call repairs more. The
# rest get a buffer right at their data pin while the pin's setup slack can pay for it.
# A level's settings can free delay cells for this repair alone, where a long tree leaves wide hold
# margins to fill. They stay barred elsewhere, since they are slow buffers.
proc repair_hold_rounds {margin_ps rounds} {
  if {[info exists ::hold_delay_cells]} {
    unset_dont_use $::hold_delay_cells
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set before [sta::total_negative_slack -min]
    repair_timing -hold -hold_margin $margin_ps -max_buffer_percent 40 -max_utilization 85
    if {[sta::total_negative_slack -min] <= $before} {
      break
    }
  }
  if {[info exists ::hold_delay_cells]} {
    set_dont_use $::hold_delay_cells
  }
}

proc buffer_hold_endpoints {margin_ps rounds buffer setup_reserve_ps {estimate 1} {prefix hold_pin}} {
  for {set round 0} {$round < $rounds} {incr round} {
    set names {}
    foreach end [find_timing_paths -path_delay min -group_path_count 2000 -slack_max $margin_ps] {
      lappend names [get_full_name [get_property $end endpoint]]
    }
    set count 0
    foreach name [lsort -unique $names] {
      set pin [get_pins $name]
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[get_property $pin slack_max] < $setup_reserve_ps} {
        continue
      }
      insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
        -buffer_name ${prefix}_${round}_$count -net_name ${prefix}_net_${round}_$count
      incr count
    }
    puts "hold buffers at data pins, round $round: $count"
    if {$count == 0} {
      break
    }
    if {$estimate} {
      detailed_placement
      estimate_parasitics -placement
    }
  }
}

# hold at global route
# repair_timing -hold took over 20 minutes a call at the top with global-route parasitics, so a
# delay cell goes in at each failing data pin instead. Every pin's setup slack is read before the
# first insertion, since each insertion makes the next reading wait for the routing estimate. Scan
# inputs carry data only in shift, at 10 ns, so their setup slack at the functional period is not
# asked for.
proc buffer_hold_pins {margin_ps rounds buffer setup_reserve_ps prefix} {
  for {set round 0} {$round < $rounds} {incr round} {
    set names {}
    foreach end [find_timing_paths -path_delay min -group_path_count 20000 -slack_max $margin_ps] {
      lappend names [get_full_name [get_property $end endpoint]]
    }
    set pins {}
    foreach name [lsort -unique $names] {
      set pin [get_pins $name]
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[string match */SI $name] || [get_property $pin slack_max] >= $setup_reserve_ps} {
        lappend pins $pin
      }
    }
    set count 0
    foreach pin $pins {
      insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
        -buffer_name ${prefix}_${round}_$count -net_name ${prefix}_net_${round}_$count
      incr count
    }
    puts "hold buffers at data pins, round $round: $count of [llength $names] endpoints"
    if {$count == 0} {
      break
    }
  }
}

# paths across a tile's edge
# A tile's view gives each output one clock-to-output arc, its slowest, which the top also times
# hold with, so where the output has a shorter path inside the tile the top reads too much hold
# slack. Paths that a tile launches and paths that it captures each get a margin of their own,
# and a delay cell goes in at the capturing pin.
proc buffer_tile_paths {from_margin_ps to_margin_ps rounds buffer setup_reserve_ps prefix} {
  set clock_pins {}
  set input_pins {}
  foreach tile [get_cells -filter "ref_name == $::tile_master" *] {
    set clock_pin [get_pins -quiet [get_full_name $tile]/clk]
    if {$clock_pin eq ""} {
      error "hold: [get_full_name $tile] has no clk pin"
    }
    lappend clock_pins $clock_pin
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
      if {$pin ne $clock_pin} {
        lappend input_pins $pin
      }
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    # A second search frees the paths of the first, so each is read before the next.
    set names {}
    foreach path [find_timing_paths -path_delay min -from $clock_pins -slack_max $from_margin_ps \
        -group_path_count 20000] {
      lappend names [get_full_name [get_property $path endpoint]]
    }
    foreach path [find_timing_paths -path_delay min -to $input_pins -slack_max $to_margin_ps \
        -group_path_count 20000] {
      lappend names [get_full_name [get_property $path endpoint]]
    }
    set pins {}
    foreach name [lsort -unique $names] {
      set pin [get_pins $name]
      if {[get_property $pin direction] eq "input" && [get_property $pin slack_max] >= $setup_reserve_ps} {
        lappend pins $pin
      }
    }
    set count 0
    foreach pin $pins {
      insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
        -buffer_name ${prefix}_${round}_$count -net_name ${prefix}_net_${round}_$count
      incr count
    }
    puts "hold buffers on paths across a tile's edge, round $round: $count"
    if {$count == 0} {
      break
    }
    estimate_parasitics -placement
  }
}
