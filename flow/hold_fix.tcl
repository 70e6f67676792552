# hold repair rounds
# repair_timing -hold stalls with endpoints left (RSZ-0064), and a second call repairs more. The
# rest get a buffer right at their data pin while the pin's setup slack can pay for it.
proc repair_hold_rounds {margin_ps rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set before [sta::total_negative_slack -min]
    repair_timing -hold -hold_margin $margin_ps -max_buffer_percent 40 -max_utilization 85
    if {[sta::total_negative_slack -min] <= $before} {
      break
    }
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
