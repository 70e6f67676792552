source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/hold_fix.tcl

# Hold and electrical misses left on the ECO's new wires
# Cells go in at the failing pins, and only the nets that they cut are routed again: global routing
# in its incremental mode gives guides to the changed nets, and the detailed router keeps every
# routed net. The stage reads the parasitics that the ECO extracted from the same wires, since
# extraction in this session would drop the router's patches from the database that it writes.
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

set hold [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco_fix: hold [format %.1f $hold] ps, $electrical slew and capacitance violations"
set routing [expr {![info exists eco_fix_routing] || $eco_fix_routing}]
if {!$routing} {
  puts "eco_fix: incremental routing is off for $design (eco_fix_routing), the database passes unchanged"
}
if {!$routing && ($hold < 0 || $electrical > 0)} {
  # Without routing, hold gets threshold swaps on its clock paths and slew on the driving cells
  # (eco_procs.tcl), which keep every wire, so the ECO's parasitics stay those of the database.
  set swapped 0
  if {$hold < 0} {
    incr swapped [swap_hold_clocks $eco_fix_setup_floor_ps 3]
    report_stage "hold swaps"
  }
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    incr swapped [swap_slew_drivers $eco_fix_setup_floor_ps]
    report_stage "slew swaps"
  }
  puts "eco_fix: hold [format %.1f [sta::worst_slack -min]] ps,\
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] slew and capacitance violations"
  if {$swapped > 0} {
    write_swapped $build/eco.odb $build/eco_fix.odb
    file copy -force $build/eco.spef $build/eco_fix.spef
    report_checks -path_delay min -group_path_count 200 -format end -slack_max 0 > $reports/eco_fix_hold_endpoints.rpt
    report_checks -path_delay max -group_path_count 200 -format end -slack_max 0 > $reports/eco_fix_setup_endpoints.rpt
    report_check_types -max_slew -max_capacitance -violators > $reports/eco_fix_drv.rpt
    exit
  }
}
if {!$routing || ($hold >= 0 && $electrical == 0)} {
  if {$routing} {
    puts "eco_fix: nothing to fix, the database passes unchanged"
  }
  file copy -force $build/eco.odb $build/eco_fix.odb.tmp
  file rename -force $build/eco_fix.odb.tmp $build/eco_fix.odb
  file copy -force $build/eco.spef $build/eco_fix.spef
  exit
}

dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal M2-${max_layer} -clock ${clock_min_layer}-${max_layer}
global_route -start_incremental

set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
if {$electrical > 0} {
  repair_design
}
# delay cells at the failing data pins, where setup can pay for them; scan inputs always
set reserve [expr {[info exists route_hold_setup_reserve_ps] ? $route_hold_setup_reserve_ps : $hold_setup_reserve_ps}]
buffer_hold_pins $eco_hold_margin_ps 3 $scan_hold_buffer $reserve eco_fix_hold
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
report_stage "cells in"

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
report_checks -path_delay min -group_path_count 200 -format end -slack_max 0 > $reports/eco_fix_hold_endpoints.rpt
report_checks -path_delay max -group_path_count 200 -format end -slack_max 0 > $reports/eco_fix_setup_endpoints.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_fix_drv.rpt
