source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/hold_fix.tcl
# a level's ECO settings, where it keeps them apart from backend.tcl, and the early views of its
# hardened blocks, which must come before the database
if {[file exists $::env(FLOW_DIR)/$design/eco_settings.tcl]} {
  source $::env(FLOW_DIR)/$design/eco_settings.tcl
}
source $::env(FLOW_DIR)/early_views.tcl

# Hold and electrical misses left on the ECO's new wires
# Threshold swaps first, which keep every wire; then, where a level routes in this stage
# (eco_fix_routing), new cells at the pins that still fail, and only the nets that they cut are
# routed again. The stage reads the parasitics that the ECO extracted from the same wires, since
# extraction in this session would drop the router's patches from the database that it writes. A
# trial (ECO_TRIAL) stops before routing.
read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use_cells
source $::env(FLOW_DIR)/eco_procs.tcl
define_process_corner -ext_model_index 0 X
set reuse_parasitics 1
read_extracted $build/eco.spef
report_stage "eco"

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
proc write_fix_reports {} {
  report_checks -path_delay min -group_path_count 200 -format end -slack_max 0 > $::reports/eco_fix_hold_endpoints.rpt
  report_checks -path_delay max -group_path_count 200 -format end -slack_max 0 > $::reports/eco_fix_setup_endpoints.rpt
  report_check_types -max_slew -max_capacitance -violators > $::reports/eco_fix_drv.rpt
}
set hold [sta::worst_slack -min]
set electrical [electrical_violations]
puts "eco_fix: hold [format %.1f $hold] ps, $electrical slew and capacitance violations"
set routing [expr {![info exists eco_fix_routing] || $eco_fix_routing}]
if {!$routing} {
  puts "eco_fix: incremental routing is off for $design (eco_fix_routing)"
}

# Threshold swaps first: hold on the failing paths' clock cells and slew on the driving cells
# (eco_procs.tcl), which keep every wire, so the ECO's parasitics stay those of the database.
set swapped 0
if {$hold < 0 || $electrical > 0} {
  if {$hold < 0} {
    incr swapped [swap_hold_clocks $eco_fix_setup_floor_ps 3]
    report_stage "hold swaps"
  }
  if {[electrical_violations] > 0} {
    incr swapped [swap_slew_drivers $eco_fix_setup_floor_ps]
    report_stage "slew swaps"
  }
  set hold [sta::worst_slack -min]
  set electrical [electrical_violations]
  puts "eco_fix: after the swaps hold [format %.1f $hold] ps, $electrical slew and capacitance violations"
}
# A level that trims its clock here (eco_fix_clock_window_ps, eco_clock.tcl) first brings its latest
# sinks earlier by swaps; the delay steps for its earliest follow with the other new cells.
set clock_trim [expr {$routing && [info exists eco_fix_clock_window_ps]}]
if {$clock_trim} {
  source $::env(FLOW_DIR)/$design/eco_clock.tcl
  # A level that can trim both edges of its clock here keeps that in eco_fix_clock.tcl, which turns
  # it on with eco_fix_clock_edges.
  set clock_edges 0
  if {[file exists $::env(FLOW_DIR)/$design/eco_fix_clock.tcl]} {
    source $::env(FLOW_DIR)/$design/eco_fix_clock.tcl
    set clock_edges $eco_fix_clock_edges
  }
  if {$clock_edges} {
    incr swapped [eco_trim_clock_late_edges $eco_clock_corner $eco_tile_clock_edge_paths_ps \
      $eco_fix_setup_floor_ps 24]
  } else {
    incr swapped [eco_trim_clock_late $eco_clock_corner $eco_tile_clock_paths_ps $eco_fix_setup_floor_ps 12]
  }
  report_stage "clock trim"
  set hold [sta::worst_slack -min]
}
if {!$routing || (!$clock_trim && $hold >= 0 && $electrical == 0)} {
  if {$routing || $hold >= 0 && $electrical == 0} {
    puts "eco_fix: nothing left that needs new cells"
  } else {
    puts "eco_fix: hold and electrical misses that need new cells are left, without routing"
  }
  if {$swapped > 0} {
    write_swapped $build/eco.odb $build/eco_fix.odb
    write_fix_reports
  } else {
    # A copy keeps its source's date, which is older than this stage's build stamp, so make
    # would take the copy for out of date and run the stage again.
    file copy -force $build/eco.odb $build/eco_fix.odb.tmp
    file mtime $build/eco_fix.odb.tmp [clock seconds]
    file rename -force $build/eco_fix.odb.tmp $build/eco_fix.odb
  }
  file copy -force $build/eco.spef $build/eco_fix.spef
  exit
}

# New cells, and only the nets that they cut are routed again: global routing in its incremental
# mode gives guides to the changed nets, and the detailed router keeps every other routed net.
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal M2-${max_layer} -clock ${clock_min_layer}-${max_layer}
if {![info exists ::env(ECO_TRIAL)]} {
  global_route -start_incremental
}

# The swaps left the resizer's parasitics out of date (EST-0104 at the first insertion): the same
# parasitics are read again.
if {$swapped > 0} {
  read_estimated_and $build/eco.spef
}
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
set new_cells {}
if {$clock_trim} {
  set before [lmap cell [get_cells -quiet eco_clock_delay_*] {get_full_name $cell}]
  if {$clock_edges} {
    for {set pass 1} {$pass <= $eco_fix_edge_passes} {incr pass} {
      puts "eco_fix: clock balance on both edges, pass $pass"
      eco_balance_clock_edges $eco_fix_edge_window_ps $eco_clock_step_ps $eco_clock_delay_buffer \
        $eco_clock_corner $eco_tile_clock_edge_paths_ps
    }
  } else {
    eco_balance_clock $eco_fix_clock_window_ps $eco_clock_step_ps $eco_clock_delay_buffer $eco_clock_corner \
      $eco_tile_clock_paths_ps ceil
  }
  foreach cell [get_cells -quiet eco_clock_delay_*] {
    if {[lsearch -exact $before [get_full_name $cell]] < 0} {
      lappend new_cells [get_full_name $cell]
    }
  }
  report_stage "clock delay steps"
  set hold [sta::worst_slack -min]
}
if {$electrical > 0} {
  if {[info exists eco_fix_slew_buffer]} {
    lappend new_cells {*}[buffer_slew_nets $eco_fix_slew_buffer eco_fix_slew]
  } else {
    repair_design
  }
}
# delay cells at the failing data pins, where setup can pay for them; scan inputs always
set reserve [expr {[info exists route_hold_setup_reserve_ps] ? $route_hold_setup_reserve_ps : $hold_setup_reserve_ps}]
set hold_margin [expr {[info exists eco_fix_hold_margin_ps] ? $eco_fix_hold_margin_ps : $eco_hold_margin_ps}]
if {[info exists eco_fix_tile_hold_margin_ps]} {
  buffer_tile_inputs $eco_fix_tile_hold_margin_ps 3 $tile_hold_buffer $reserve eco_fix_tile_hold
  foreach inst [get_cells -quiet eco_fix_tile_hold_*] {
    lappend new_cells [get_full_name $inst]
  }
  report_stage "tile input hold cells"
  set hold [sta::worst_slack -min]
}
if {$hold < $hold_margin} {
  buffer_hold_pins $hold_margin 3 $scan_hold_buffer $reserve eco_fix_hold
  # the resizer makes each name unique with a suffix
  foreach inst [get_cells -quiet eco_fix_hold_*] {
    lappend new_cells [get_full_name $inst]
  }
}
if {[llength $new_cells] == 0} {
  puts "eco_fix: no new cells, the database passes with its swaps"
  write_swapped $build/eco.odb $build/eco_fix.odb
  file copy -force $build/eco.spef $build/eco_fix.spef
  write_fix_reports
  exit
}
# The nets that the new cells cut lose their old wires, so the router draws them afresh, and the
# new cells keep a site free on each side, off their neighbours' pins.
foreach name $new_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_fix: no new cell $name in the database, of [lmap cell [get_cells eco_fix_*] {get_full_name $cell}]"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {[llength $new_cells] > 0 && [info exists eco_fix_cell_padding]} {
  set_placement_padding -instances [get_cells $new_cells] -left $eco_fix_cell_padding -right $eco_fix_cell_padding
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
foreach name $new_cells {
  set inst [$block findInst $name]
  set loc [$inst getLocation]
  puts [format "eco_fix: %s %s at %.3f %.3f" $name [[$inst getMaster] getName] \
    [expr {[lindex $loc 0] / double([$block getDbUnitsPerMicron])}] [expr {[lindex $loc 1] / double([$block getDbUnitsPerMicron])}]]
}
report_stage "cells in"
puts "eco_fix: [llength $new_cells] new cells, hold [format %.1f [sta::worst_slack -min]] ps,\
  [electrical_violations] slew and capacitance violations on placement estimates of the changed nets"
if {[info exists ::env(ECO_TRIAL)]} {
  report_check_types -max_slew -max_capacitance -violators
  puts "eco_fix: trial, stops before routing"
  exit
}

global_route -end_incremental -congestion_report_file $reports/eco_fix_congestion.rpt
detailed_route -output_drc $reports/eco_fix_drc.rpt -droute_end_iter $route_iterations -verbose 1
write_stage_db $build/eco_fix_routed.odb
read_extracted $build/eco_fix_routed.spef
report_stage "routed again"

if {[sta::worst_slack -max] < 0} {
  swap_thresholds 5
  report_stage "threshold swaps"
}
write_swapped $build/eco_fix_routed.odb $build/eco_fix.odb
read_extracted $build/eco_fix.spef
report_stage "eco fix"
if {$clock_trim} {
  if {$clock_edges} {
    puts "eco_fix: clk flat arrivals at $eco_clock_corner on the extracted wires: [eco_edge_report \
      [eco_edge_spans [eco_edge_sinks [eco_clock_tree] $eco_clock_corner $eco_tile_clock_edge_paths_ps]]]"
  } else {
    lassign [eco_flat_span [eco_clock_flat_sinks [eco_clock_tree] $eco_clock_corner $eco_tile_clock_paths_ps]] low high
    puts [format "eco_fix: clk flat arrivals %.1f to %.1f ps at %s on the extracted wires, skew %.1f ps" \
      $low $high $eco_clock_corner [expr {$high - $low}]]
  }
}
write_fix_reports
