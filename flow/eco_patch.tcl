source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/stage_report.tcl
# a level's ECO settings and the early views of its hardened blocks, as in eco_fix.tcl
if {[file exists $::env(FLOW_DIR)/$design/eco_settings.tcl]} {
  source $::env(FLOW_DIR)/$design/eco_settings.tcl
}
source $::env(FLOW_DIR)/early_views.tcl

# Misses that the swap-only trim cannot reach, on its routed database
# Slew pins at the end of a long two-pin wire get a buffer half-way along it. eco_fix's slew buffers
# stand at the end of the net's longest segment next to the failing pin, which leaves the driver
# with the rest of the wire: on the repaired top one such buffer's own input read 436.6 ps at SS
# over 209 um. A clock pin over the TT bound gets its leaf driver's SLVT twin, with setup paid back
# by threshold swaps on the paths that it makes fail. Only the nets that the new cells cut are
# routed again.
read_db $build/eco_trim.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use_cells
source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(FLOW_DIR)/clock_slew.tcl
if {[lsearch $corners TT] < 0} {
  error "eco_patch: the TT corner is not loaded (CORNERS=$corners)"
}
define_process_corner -ext_model_index 0 X
set reuse_parasitics 1
if {![file exists $build/eco_fix.spef]} {
  error "eco_patch: missing $build/eco_fix.spef"
}
read_extracted $build/eco_fix.spef
report_stage "eco trim"

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
proc write_patch_reports {} {
  report_check_types -max_slew -max_capacitance -violators > $::reports/eco_patch_drv.rpt
  report_checks -path_delay min -group_path_count 200 -format end -slack_max 0 > $::reports/eco_patch_hold_endpoints.rpt
  report_checks -path_delay max -group_path_count 200 -format end -slack_max 0 > $::reports/eco_patch_setup_endpoints.rpt
  set over [clock_slew_violators $::clock_pin_slew_limit_ps]
  set out [open $::reports/eco_patch_clock_slew.rpt w]
  puts $out "Clock pins over the $::clock_pin_slew_limit_ps ps clock-pin slew limit at TT after eco_patch"
  foreach {name slew} $over {
    puts $out [format "%-60s %.3f" $name $slew]
  }
  close $out
}

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco_patch: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" $setup_before \
  $hold_before [electrical_violations]]

dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal M2-${max_layer} -clock ${clock_min_layer}-${max_layer}
global_route -start_incremental

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}

# clock pins over the TT bound
# The swap stays only where the pin's slew falls and hold's worst slack stays at least at the
# stage's start or zero, after the paths that fail setup have taken their swaps.
set eco_patch_clock_slew_margin_ps 1.5
set target [expr {$clock_pin_slew_limit_ps - $eco_patch_clock_slew_margin_ps}]
set setup_floor [expr {min($setup_before, 0.0)}]
set hold_floor [expr {min($hold_before, 0.0)}]
set tried {}
foreach {name slew} [clock_slew_violators $target] {
  set pin [get_pins $name]
  if {[dict exists $tried $name] || [tt_slew_ps $pin] <= $target} {
    continue
  }
  dict set tried $name 1
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    puts "eco_patch: $name has [llength $drivers] drivers, left"
    continue
  }
  set inst [[sta::sta_to_db_inst [get_cells -of_objects [lindex $drivers 0]]] getName]
  set mark [llength $swaps]
  set before [tt_slew_ps $pin]
  set master [swap_master $inst SL]
  if {$master eq ""} {
    puts "eco_patch: $name driver $inst has no SLVT twin to take, left"
    continue
  }
  lappend swaps $inst [[[$block findInst $inst] getMaster] getName]
  if {[sta::worst_slack -max] < $setup_floor} {
    swap_thresholds 3
  }
  set after [tt_slew_ps $pin]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  if {$after < $before - 0.05 && $setup >= $setup_floor && $hold >= $hold_floor} {
    puts [format "eco_patch: swap %s to SL for %s, TT clock-pin slew %.3f to %.3f ps, %d setup swaps, setup %.1f ps, hold %.1f ps" \
      $inst $name $before $after [expr {([llength $swaps] - $mark) / 2 - 1}] $setup $hold]
  } else {
    # undo in reverse order: the clock driver back to its master, the setup swaps back to LVT
    set undone [lrange $swaps $mark end]
    set swaps [lrange $swaps 0 [expr {$mark - 1}]]
    for {set index [expr {[llength $undone] - 2}]} {$index >= 2} {incr index -2} {
      set other [lindex $undone $index]
      swap_master $other L
    }
    [$block findInst $inst] swapMaster [[ord::get_db] findMaster $master]
    puts [format "eco_patch: swap %s to SL for %s undone (TT slew %.3f to %.3f ps, setup %.1f ps, hold %.1f ps)" \
      $inst $name $before $after $setup $hold]
  }
}
report_stage "clock slew swaps"
# The swaps leave the resizer's parasitics out of date (EST-0104 at the first insertion), so the
# same parasitics are read again.
if {[llength $swaps] > 0} {
  read_estimated_and $build/eco_fix.spef
}

# slew pins at the far end of a two-pin net
set eco_patch_slew_buffer $eco_fix_slew_buffer
set new_cells {}
set count 0
foreach name [slew_violators $reports/eco_patch_slew_violators.rpt] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "eco_patch: $name over its slew limit is a port of the level, left"
    continue
  }
  set net [get_nets -of_objects $pin]
  set dbnet [sta::sta_to_db_net $net]
  if {[$dbnet getSigType] eq "CLOCK"} {
    puts "eco_patch: $name is on clock net [$dbnet getName], left"
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $drivers] != 1 || [llength $loads] != 1} {
    puts "eco_patch: net [$dbnet getName] of $name has [llength $drivers] drivers and [llength $loads] loads, left"
    continue
  }
  set from [pin_centre [lindex $drivers 0]]
  set to [pin_centre $pin]
  set middle [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
  set slew [get_property $pin slew_max]
  insert_buffer -buffer_cell $eco_patch_slew_buffer -load_pins $loads \
    -location [list [expr {double([lindex $middle 0]) / $dbu}] [expr {double([lindex $middle 1]) / $dbu}]] \
    -buffer_name eco_patch_slew_$count -net_name eco_patch_slew_net_$count
  set wire [$dbnet getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set cell [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
    -filter "direction == output"]]]
  lappend new_cells $cell
  incr count
  puts [format "eco_patch: slew buffer %s on %s for %s (%.1f ps over %.1f um), at %.2f %.2f" $cell [$dbnet getName] \
    $name $slew [expr {double([distance $from $to]) / $dbu}] [expr {double([lindex $middle 0]) / $dbu}] \
    [expr {double([lindex $middle 1]) / $dbu}]]
}

if {[llength $new_cells] == 0} {
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  puts "eco_patch: no new cells"
  write_swapped $build/eco_trim.odb $build/eco_patch.odb
  file copy -force $build/eco_fix.spef $build/eco_patch.spef
  write_patch_reports
  exit
}
if {[info exists eco_fix_cell_padding]} {
  set_placement_padding -instances [get_cells $new_cells] -left $eco_fix_cell_padding -right $eco_fix_cell_padding
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
foreach name $new_cells {
  set inst [$block findInst $name]
  set loc [$inst getLocation]
  puts [format "eco_patch: %s %s at %.3f %.3f" $name [[$inst getMaster] getName] \
    [expr {[lindex $loc 0] / double($dbu)}] [expr {[lindex $loc 1] / double($dbu)}]]
}
report_stage "cells in"
if {[info exists ::env(ECO_TRIAL)]} {
  report_check_types -max_slew -max_capacitance -violators
  puts "eco_patch: trial, stops before routing"
  exit
}

global_route -end_incremental -congestion_report_file $reports/eco_patch_congestion.rpt
detailed_route -output_drc $reports/eco_patch_drc.rpt -droute_end_iter $route_iterations -verbose 1
write_stage_db $build/eco_patch_routed.odb
set reuse_parasitics 0
set swaps {}
read_extracted $build/eco_patch_routed.spef
report_stage "routed again"

if {[sta::worst_slack -max] < 0} {
  swap_thresholds 5
  report_stage "threshold swaps"
}
write_swapped $build/eco_patch_routed.odb $build/eco_patch.odb
read_extracted $build/eco_patch.spef
report_stage "eco patch"
write_patch_reports
