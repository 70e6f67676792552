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

# scan inputs
# The flow times a scan input at the functional period, but it carries data only in shift, at
# 10 ns, so its hold buffers need no setup slack.
proc buffer_scan_inputs {margin_ps rounds buffer prefix} {
  for {set round 0} {$round < $rounds} {incr round} {
    set names {}
    foreach end [find_timing_paths -path_delay min -group_path_count 5000 -slack_max $margin_ps] {
      set name [get_full_name [get_property $end endpoint]]
      if {[string match */SI $name]} {
        lappend names $name
      }
    }
    set count 0
    foreach name [lsort -unique $names] {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $name] \
        -buffer_name ${prefix}_${round}_$count -net_name ${prefix}_net_${round}_$count
      incr count
    }
    puts "hold buffers at scan inputs, round $round: $count"
    if {$count == 0} {
      break
    }
  }
}

# paths from the tiles
# A tile's view gives each output one clock-to-output arc, its slowest, which the top also times
# hold with. Where the output has a shorter path inside the tile the top reads too much hold
# slack, so paths that a tile launches get a margin of their own at the capturing pin.
proc buffer_block_outputs {margin_ps rounds buffer setup_reserve_ps prefix} {
  for {set round 0} {$round < $rounds} {incr round} {
    set names {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -slack_max $margin_ps] {
      set start [get_property $path startpoint]
      set cell [get_cells -quiet -of_objects $start]
      if {$cell eq "" || [get_property $cell ref_name] ne $::tile_master} {
        continue
      }
      lappend names [get_full_name [get_property $path endpoint]]
    }
    set count 0
    foreach name [lsort -unique $names] {
      set pin [get_pins $name]
      if {[get_property $pin direction] ne "input" || [get_property $pin slack_max] < $setup_reserve_ps} {
        continue
      }
      insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
        -buffer_name ${prefix}_${round}_$count -net_name ${prefix}_net_${round}_$count
      incr count
    }
    puts "hold buffers after tile outputs, round $round: $count"
    if {$count == 0} {
      break
    }
    estimate_parasitics -placement
  }
}
