source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/hold_fix.tcl
# a level's ECO settings, where it keeps them apart from backend.tcl, and the early views of its
# hardened blocks, which must come before the database
if {[file exists $::env(FLOW_DIR)/$design/eco_settings.tcl]} {
  source $::env(FLOW_DIR)/$design/eco_settings.tcl
}
source $::env(FLOW_DIR)/early_views.tcl

read_db [expr {[info exists ::env(ECO_RESUME)] ? "$build/eco_rerouted.odb" : "$build/route.odb"}]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use_cells

source $::env(FLOW_DIR)/eco_procs.tcl

# Clock slew on the extracted wires
# The sign-off limits the slew at register clock pins at the typical corner. A tree net whose
# driver sits far from some of its sinks, or whose sinks spread, loses its edge in the wire: on the
# routed top a gated leaf of 5 registers over 61 um, with its driver 38 um beyond them, read 143 ps
# at TT. The stage holds every sink of a tree-built net under the limit at the slow corner, which
# was slower than TT at every clock pin of the routed top. Such a net's sinks are split at their
# widest gaps into groups no wider than the span, and each group with a pin over the limit gets a
# buffer at its middle. Repair_design leaves clock nets alone.
proc clock_sink_groups {items span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($dx, $dy) <= $span || [llength $items] < 2} {
    return [list $items]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  # split at the widest gap along the longer side
  set cut 1
  set widest -1.0
  for {set at 1} {$at < [llength $sorted]} {incr at} {
    set gap [expr {[lindex $sorted $at $index] - [lindex $sorted $at-1 $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $at
    }
  }
  return [concat [clock_sink_groups [lrange $sorted 0 $cut-1] $span] \
    [clock_sink_groups [lrange $sorted $cut end] $span]]
}
proc repair_clock_slew {limit_ps buffer span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [sta::time_sta_ui [expr {$limit_ps * 1e-12}]]
  set nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $limit} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set repairs {}
  dict for {name net} $nets {
    set items {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        error "eco: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lassign [$iterm getAvgXY] ok x y
      lappend items [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {[get_property $pin slew_max] > $limit}]]
    }
    lappend repairs $name $items
  }
  set count 0
  foreach {name items} $repairs {
    foreach group [clock_sink_groups $items $span_um] {
      if {![tcl::mathop::+ {*}[lmap item $group {lindex $item 3}]]} {
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      set pins [lmap item $group {lindex $item 0}]
      set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
        -buffer_name eco_clock_$count -net_name eco_clock_net_$count]]
      [[$inst getFirstOutput] getNet] setSigType CLOCK
      puts [format "eco: clock buffer %d on %s at (%.1f, %.1f) for %d sinks, placed at %s" $count $name $x $y \
        [llength $group] [$inst getLocation]]
      incr count
    }
  }
  puts "eco: [expr {[llength $repairs] / 2}] clock nets over $limit_ps ps, $count buffers"
  return $count
}

# The new wires move setup by a few ps either way. Threshold swaps keep every footprint and pin,
# so they need no routing.
proc finish_eco {source} {
  global build reports
  if {[sta::worst_slack -max] < 0} {
    swap_thresholds 5
    report_stage "threshold swaps after rerouting"
  }
  write_swapped $source $build/eco.odb

  read_extracted $build/eco.spef
  report_stage "eco"
  report_checks -path_delay min -group_path_count 200 -format end -slack_max 0 > $reports/eco_hold_endpoints.rpt
  report_checks -path_delay max -group_path_count 200 -format end -slack_max 0 > $reports/eco_setup_endpoints.rpt
}

define_process_corner -ext_model_index 0 X
# A stage that ended after its rerouting, before its last swaps, resumes from the database and the
# parasitics that the rerouting wrote.
if {[info exists ::env(ECO_RESUME)]} {
  read_extracted $build/eco_rerouted.spef
  report_stage "rerouted"
  finish_eco $build/eco_rerouted.odb
  exit
}
read_extracted $build/eco_routed.spef
report_stage "routed"

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and capacitance violations"
set clock_repairs 0
if {[info exists eco_clock_slew_ps]} {
  set clock_repairs [repair_clock_slew $eco_clock_slew_ps $eco_clock_buffer $eco_clock_span_um]
  incr electrical $clock_repairs
}
# a level's own balance of its clock on the extracted wires
if {[info exists eco_clock_window_ps]} {
  source $::env(FLOW_DIR)/$design/eco_clock.tcl
  for {set pass 0} {$pass < 2} {incr pass} {
    set clock_delays [eco_balance_clock $eco_clock_window_ps $eco_clock_step_ps $eco_clock_delay_buffer \
      $eco_clock_corner $eco_tile_clock_paths_ps]
    report_stage "clock balance, pass $pass"
    incr electrical $clock_delays
  }
}
if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  puts "eco: routed timing is met, the database passes unchanged"
  write_swapped $build/route.odb $build/eco.odb
  read_extracted $build/eco.spef
  exit
}

# Slew and capacitance on the extracted wires: buffers and sizes by repair_design, legalized before
# the placement is locked, since every wire is routed again after them.
set block [ord::get_db_block]
if {$electrical > 0} {
  # The margins allow for the new routing: on pass 15, 37 pins came out over the slew limit after
  # the ECO's rerouting, all but one within 17% of it.
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  detailed_placement
  if {[info exists ::env(ECO_TRIAL)]} {
    report_stage "trial, before rerouting"
    report_checks -path_delay max -group_path_count 20 -format end
    report_checks -path_delay min -group_path_count 20 -format end
    foreach net [get_nets eco_clock_net_*] {
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        puts "eco trial: [get_full_name $pin] slew [get_property $pin slew_max]"
      }
    }
    exit
  }
  report_stage "electrical repair"
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}

# hold by buffers, setup by threshold swaps only, so no placed cell changes its footprint
if {$setup < 0} {
  swap_thresholds 5
}

# Swaps alone keep every wire, so without hold or electrical misses the database needs no new
# routing.
if {$hold >= 0 && $electrical == 0} {
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  report_stage "threshold swaps"
  write_swapped $build/route.odb $build/eco.odb
  read_extracted $build/eco.spef
  report_stage "eco"
  report_checks -path_delay max -group_path_count 200 -format end -slack_max 0 > $reports/eco_setup_endpoints.rpt
  exit
}
# Paths into hardened blocks first, to the level's margin for the flat timing that their views do
# not show, so that eco_fix finds few of them on the new wires
if {[info exists eco_tile_hold_margin_ps]} {
  buffer_tile_inputs $eco_tile_hold_margin_ps 3 $tile_hold_buffer $route_hold_setup_reserve_ps eco_tile_hold
  report_stage "tile input hold cells"
}
if {[info exists route_hold_by_pins] && $route_hold_by_pins} {
  buffer_hold_pins $eco_hold_margin_ps 3 $scan_hold_buffer $route_hold_setup_reserve_ps eco_hold
  buffer_hold_endpoints $eco_hold_margin_ps 2 $hold_buffer $hold_setup_reserve_ps 0 eco_hold_pin
} else {
  repair_hold_rounds $eco_hold_margin_ps 3
  # The routed parasitics stay loaded, so the buffers at data pins go in without a new estimate.
  buffer_hold_endpoints $eco_hold_margin_ps 2 $hold_buffer $hold_setup_reserve_ps 0 eco_hold_pin

  # scan inputs
  # The flow times a scan input at the functional period, but it carries data only in shift, at
  # 10 ns, so its hold buffers need no setup slack here.
  for {set round 0} {$round < 2} {incr round} {
    set names {}
    foreach end [find_timing_paths -path_delay min -group_path_count 2000 -slack_max $eco_hold_margin_ps] {
      set name [get_full_name [get_property $end endpoint]]
      if {[string match */SI $name]} {
        lappend names $name
      }
    }
    set count 0
    foreach name [lsort -unique $names] {
      insert_buffer -buffer_cell $scan_hold_buffer -load_pins [get_pins $name] \
        -buffer_name eco_scan_hold_${round}_$count -net_name eco_scan_hold_net_${round}_$count
      incr count
    }
    puts "eco: hold buffers at scan inputs, round $round: $count"
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# routing again from the changed placement
# A fresh session has no guides of the first routing, so the router would lay every net again over
# its old wires. The signal wires are removed instead and the block is routed anew.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
}
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal M2-${max_layer} -clock ${clock_min_layer}-${max_layer}
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports/eco_congestion.rpt -verbose
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
write_db $build/eco_rerouted.odb
read_extracted $build/eco_rerouted.spef
report_stage "rerouted"

finish_eco $build/eco_rerouted.odb
