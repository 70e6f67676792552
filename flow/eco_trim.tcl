source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/stage_report.tcl
# a level's ECO settings and the early views of its hardened blocks, as in eco_fix.tcl
if {[file exists $::env(FLOW_DIR)/$design/eco_settings.tcl]} {
  source $::env(FLOW_DIR)/$design/eco_settings.tcl
}
source $::env(FLOW_DIR)/early_views.tcl

# Last electrical misses on the routed database, by threshold swaps only
# A swap to the SLVT twin keeps the cell's footprint and pins, so no wire moves and nothing is routed
# again. The stage reads the parasitics that eco_fix extracted from the same wires and writes the
# swaps into a fresh copy of eco_fix's database (write_swapped), which keeps the router's patches.
#
# A slew pin whose driver is already SLVT takes its slew from the driver's input slews as well: the
# cells that drive the driver's inputs go to their SLVT twins one at a time, and each swap stays only
# where the pin's slew falls, hold's total negative slack does not fall and setup stays at the floor.
# On the rebuilt top's eco_fix, one pin was left at 320.06 ps against the sign-off's 320 ps limit,
# driven by an SLVT AND3x1 (eco_fix_drv.rpt); the sign-off's own extraction read 320.1 ps there.
read_db $build/eco_fix.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use_cells
source $::env(FLOW_DIR)/eco_procs.tcl
define_process_corner -ext_model_index 0 X
set reuse_parasitics 1
if {![file exists $build/eco_fix.spef]} {
  error "eco_trim: missing $build/eco_fix.spef"
}
read_extracted $build/eco_fix.spef
report_stage "eco fix"

# Each pin is brought this far under the limit where the swaps allow, for the difference between
# this extraction and the sign-off's (0.04 ps on the pin above).
set eco_trim_slew_margin_ps 2.0

proc pin_slew_ps {name} {
  return [get_property [get_pins $name] slew_max]
}
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc swap_slew_inputs {setup_floor_ps limit_ps margin_ps} {
  set floor [expr {min([sta::worst_slack -max], $setup_floor_ps)}]
  set count 0
  foreach name [slew_violators $::reports/eco_trim_slew_violators.rpt] {
    set pin [get_pins $name]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      puts "eco_trim: $name has [llength $drivers] drivers, left"
      continue
    }
    set driver [get_cells -of_objects [lindex $drivers 0]]
    # the driver itself first, then the cells at its inputs
    set candidates [list [get_full_name $driver]]
    foreach input [get_pins -of_objects $driver -filter "direction == input"] {
      set sources [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      foreach source $sources {
        if {![$source is_top_level_port]} {
          lappend candidates [get_full_name [get_cells -of_objects $source]]
        }
      }
    }
    set start [pin_slew_ps $name]
    foreach inst [lsort -unique $candidates] {
      if {[pin_slew_ps $name] <= $limit_ps - $margin_ps} {
        break
      }
      set before [pin_slew_ps $name]
      set tns [sta::total_negative_slack -min]
      set master [swap_master $inst SL]
      if {$master eq ""} {
        continue
      }
      set after [pin_slew_ps $name]
      if {$after < $before && [sta::total_negative_slack -min] >= $tns - 0.01
          && [sta::worst_slack -max] >= $floor} {
        lappend ::swaps $inst [[[[ord::get_db_block] findInst $inst] getMaster] getName]
        incr count
        puts [format "eco_trim: swap %s to SL for %s, slew %.2f to %.2f ps" $inst $name $before $after]
      } else {
        [[ord::get_db_block] findInst $inst] swapMaster [[ord::get_db] findMaster $master]
        puts [format "eco_trim: swap %s to SL for %s undone (slew %.2f to %.2f ps)" $inst $name $before $after]
      }
    }
    puts [format "eco_trim: %s slew %.2f to %.2f ps, limit %.2f ps" $name $start [pin_slew_ps $name] $limit_ps]
  }
  puts "eco_trim: slew swaps: $count"
  return $count
}

set swaps {}

# hold misses left by eco_fix's rerouting
# eco_fix routes its hold cells' nets after it has timed them on estimates, and on the both-edge clock
# trim one scan input came out 1.4 ps short at FF. Clock-path swaps keep every wire.
if {[sta::worst_slack -min] < 0} {
  swap_hold_clocks $eco_fix_setup_floor_ps 3
  report_stage "hold swaps"
}

set electrical [electrical_violations]
puts "eco_trim: $electrical slew and capacitance violations on eco_fix's wires"
if {$electrical > 0} {
  # the sign-off's slew limit is the constraints' (set_max_transition)
  set limit [sta::max_slew_check_limit]
  swap_slew_inputs $eco_fix_setup_floor_ps $limit $eco_trim_slew_margin_ps
  report_stage "slew swaps"
}

# Clock-pin slew at TT
# On the rebuilt top's eco_fix the sign-off read 3 of 4,729 clock pins over its 60 ps bound at TT,
# the worst at 60.342 ps, all loads of one leaf net. The stage loads TT beside SS and FF (the
# Makefile sets CORNERS) and swaps the leaf net's driver, then the cell that drives it, to the SLVT
# twin, keeping each swap only where the pin's slew at TT falls, hold's total negative slack does
# not fall and setup stays at the floor.
source $::env(FLOW_DIR)/clock_slew.tcl
set eco_trim_clock_slew_margin_ps 1.5
if {[lsearch $corners TT] < 0} {
  error "eco_trim: the TT corner is not loaded (CORNERS=$corners)"
}
proc swap_clock_slew {setup_floor_ps limit_ps margin_ps} {
  set floor [expr {min([sta::worst_slack -max], $setup_floor_ps)}]
  set target [expr {$limit_ps - $margin_ps}]
  set count 0
  set tried {}
  foreach {name slew} [clock_slew_violators $target] {
    if {[tt_slew_ps [get_pins $name]] <= $target} {
      continue
    }
    set pin [get_pins $name]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      puts "eco_trim: $name has [llength $drivers] drivers, left"
      continue
    }
    # the leaf driver first, then the cells that drive its inputs
    # by the database's names, which keep the escapes of a clock buffer named after a bus bit
    set driver [get_cells -of_objects [lindex $drivers 0]]
    set candidates [list [[sta::sta_to_db_inst $driver] getName]]
    foreach input [get_pins -of_objects $driver -filter "direction == input"] {
      foreach source [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
        if {![$source is_top_level_port]} {
          lappend candidates [[sta::sta_to_db_inst [get_cells -of_objects $source]] getName]
        }
      }
    }
    foreach inst $candidates {
      if {[tt_slew_ps [get_pins $name]] <= $target} {
        break
      }
      if {[dict exists $tried $inst]} {
        continue
      }
      dict set tried $inst 1
      set before [tt_slew_ps [get_pins $name]]
      set tns [sta::total_negative_slack -min]
      set master [swap_master $inst SL]
      if {$master eq ""} {
        continue
      }
      set after [tt_slew_ps [get_pins $name]]
      if {$after < $before - 0.05 && [sta::total_negative_slack -min] >= $tns - 0.01
          && [sta::worst_slack -max] >= $floor} {
        lappend ::swaps $inst [[[[ord::get_db_block] findInst $inst] getMaster] getName]
        incr count
        puts [format "eco_trim: swap %s to SL for %s, TT clock-pin slew %.3f to %.3f ps" $inst $name $before $after]
      } else {
        [[ord::get_db_block] findInst $inst] swapMaster [[ord::get_db] findMaster $master]
        puts [format "eco_trim: swap %s to SL for %s undone (TT slew %.3f to %.3f ps)" $inst $name $before $after]
      }
    }
    puts [format "eco_trim: %s TT clock-pin slew %.3f to %.3f ps" $name $slew [tt_slew_ps [get_pins $name]]]
  }
  puts "eco_trim: clock slew swaps: $count"
  return $count
}
if {[llength [clock_slew_violators [expr {$clock_pin_slew_limit_ps - $eco_trim_clock_slew_margin_ps}]]]} {
  swap_clock_slew $eco_fix_setup_floor_ps $clock_pin_slew_limit_ps $eco_trim_clock_slew_margin_ps
  report_stage "clock slew swaps"
}
set clock_over [clock_slew_violators $clock_pin_slew_limit_ps]
set out [open $reports/eco_trim_clock_slew.rpt w]
puts $out "Clock pins over the $clock_pin_slew_limit_ps ps clock-pin slew limit at TT after eco_trim"
foreach {name slew} $clock_over {
  puts $out [format "%-60s %.3f" $name $slew]
}
close $out

report_check_types -max_slew -max_capacitance -violators > $reports/eco_trim_drv.rpt
report_checks -path_delay min -group_path_count 200 -format end -slack_max 0 > $reports/eco_trim_hold_endpoints.rpt
report_checks -path_delay max -group_path_count 200 -format end -slack_max 0 > $reports/eco_trim_setup_endpoints.rpt
puts "eco_trim: [electrical_violations] slew and capacitance violations left"
write_swapped $build/eco_fix.odb $build/eco_trim.odb
