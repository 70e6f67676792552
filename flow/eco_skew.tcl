source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/stage_report.tcl
# a level's ECO settings and the early views of its hardened blocks, as in eco_trim.tcl
if {[file exists $::env(FLOW_DIR)/$design/eco_settings.tcl]} {
  source $::env(FLOW_DIR)/$design/eco_settings.tcl
}
source $::env(FLOW_DIR)/early_views.tcl

# Falling-edge skew of clk on the routed database, by threshold swaps only
# The flat skew (make check-skew) is the spread of one edge of clk over every register clock pin of
# both levels. On the repaired top's fifth build, after eco_patch, the rising edge spread 77.6 ps at
# SS and the falling edge 102.4 ps: the top's tree delays the fall more than the rise, about 3.9 ps
# a BUFx4 delay step against 1.4 ps a BUFx12f, and its latest registers (u_network.gen_out[1],
# behind an extra delay step) fell at 875.9 ps, while the earliest falling registers were tile
# 15's at 773.5 ps. An SLVT twin keeps the footprint, the pins and every wire, and its delay and
# lag are smaller (2.6 ps a BUFx4 step), so the stage swaps cells on the clock paths of the latest
# falling top registers until their falling edge is within the window of the earliest falling
# register pin of either level. It reads the parasitics that eco_patch extracted from the same
# wires and writes the swaps into a fresh copy of eco_patch's database (write_swapped).
read_db $build/eco_patch.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use_cells
source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(FLOW_DIR)/$design/eco_clock.tcl
define_process_corner -ext_model_index 0 X
set reuse_parasitics 1
if {![file exists $build/eco_patch.spef]} {
  error "eco_skew: missing $build/eco_patch.spef"
}
read_extracted $build/eco_patch.spef
report_stage "eco patch"
if {[lsearch $corners SS] < 0} {
  error "eco_skew: the SS corner is not loaded (CORNERS=$corners)"
}

# Behind a tile's clk pin its earliest register falls this much later at SS: make check-skew on
# the fifth build read tile 15's registers from 773.5 ps against 538.7 ps at its pin, all 16 tiles
# within 0.1 ps of that offset. The tile's own view gives 216.7 ps, being written without the
# pin's slew, so the flat figure is used.
set eco_skew_tile_fall_ps 234.8
# The window is the plan's 100 ps less this margin, for the difference between this stage's
# arrivals and the flat check's (0.1 ps on the fifth build's rising edge).
set eco_skew_window_ps 100.0
set eco_skew_margin_ps 5.0
# A swap stays only where setup keeps to this floor, or to the stage's own start if that is lower,
# and hold to its own (the timer's slacks are in ps here, its arrivals in seconds).
set eco_skew_setup_floor_ps 5.0
set eco_skew_hold_floor_ps 1.0

# the falling-edge arrival of clk in ps at a pin at SS, midway between early and late, as the flat
# check reads it
proc fall_ss {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach transition {rise fall} {
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $transition $side] {
        lassign $key clock corner source
        if {$clock eq "clk" && $corner eq "SS" && $source eq "fall"} {
          lappend times $time
        }
      }
    }
  }
  if {[llength $times] == 0} {
    error "eco_skew: no SS arrival of the falling edge of clk at [get_full_name $pin]"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e12}]
}

# {earliest latest latest_pin}: the earliest falling register pin of either level (a tile's as its
# pin plus the offset above) and the latest of the top's registers
proc fall_window {tree} {
  sta::worst_slack -max
  set earliest 1e9
  set latest -1e9
  set latest_pin ""
  dict for {parent pins} [dict get $tree registers] {
    foreach pin $pins {
      set fall [fall_ss $pin]
      set earliest [expr {min($earliest, $fall)}]
      if {$fall > $latest} {
        set latest $fall
        set latest_pin $pin
      }
    }
  }
  dict for {parent pins} [dict get $tree tiles] {
    foreach pin $pins {
      set earliest [expr {min($earliest, [fall_ss $pin] + $::eco_skew_tile_fall_ps)}]
    }
  }
  return [list $earliest $latest $latest_pin]
}

# the cells of the tree between the root and a register pin, leaf first, that drive no tile
proc own_path {tree pin} {
  set parents [dict get $tree parent]
  set feeds_tile {}
  dict for {parent pins} [dict get $tree tiles] {
    set up $parent
    while {$up ne "ROOT"} {
      dict set feeds_tile $up 1
      set up [dict get $parents $up]
    }
  }
  set up [lindex [dict filter [dict get $tree registers] script {parent pins} {
    expr {[lsearch -exact $pins $pin] >= 0}
  }] 0]
  set path {}
  while {$up ne "ROOT" && ![dict exists $feeds_tile $up]} {
    lappend path $up
    set up [dict get $parents $up]
  }
  return $path
}

set swaps {}
set tree [eco_clock_tree]
set setup_floor [expr {min([sta::worst_slack -max], $eco_skew_setup_floor_ps)}]
set hold_floor [expr {min([sta::worst_slack -min], $eco_skew_hold_floor_ps)}]
lassign [fall_window $tree] earliest latest latest_pin
set start_spread [expr {$latest - $earliest}]
set target [expr {$eco_skew_window_ps - $eco_skew_margin_ps}]
puts [format "eco_skew: falling edge at SS from %.1f ps to %.1f ps (%s), spread %.1f ps, target %.1f ps" \
  $earliest $latest [get_full_name $latest_pin] $start_spread $target]
set tried {}
while {$latest - $earliest > $target} {
  set kept 0
  foreach cell [own_path $tree $latest_pin] {
    if {[dict exists $tried $cell]} {
      continue
    }
    dict set tried $cell 1
    set inst [[sta::sta_to_db_inst [get_cells $cell]] getName]
    set master [swap_master $inst SL]
    if {$master eq ""} {
      continue
    }
    lassign [fall_window $tree] new_earliest new_latest new_pin
    set pin_fall [fall_ss $latest_pin]
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    if {$pin_fall < $latest - 0.05 && $new_earliest >= $earliest - 0.05
        && $setup >= $setup_floor && $hold >= $hold_floor} {
      lappend swaps $inst [[[[ord::get_db_block] findInst $inst] getMaster] getName]
      puts [format "eco_skew: swap %s to SL, %s falls %.1f to %.1f ps; latest %.1f ps, setup %.1f ps, hold %.1f ps" \
        $inst [get_full_name $latest_pin] $latest $pin_fall $new_latest $setup $hold]
      set earliest $new_earliest
      set latest $new_latest
      set latest_pin $new_pin
      set kept 1
      break
    }
    [[ord::get_db_block] findInst $inst] swapMaster [[ord::get_db] findMaster $master]
    puts [format "eco_skew: swap %s to SL undone (pin %.1f to %.1f ps, earliest %.1f ps, setup %.1f ps, hold %.1f ps)" \
      $inst $latest $pin_fall $new_earliest $setup $hold]
  }
  if {!$kept} {
    puts [format "eco_skew: no swap left on the path of %s" [get_full_name $latest_pin]]
    break
  }
}
lassign [fall_window $tree] earliest latest latest_pin
puts [format "eco_skew: %d swaps, falling edge at SS from %.1f ps to %.1f ps (%s), spread %.1f ps, was %.1f ps" \
  [expr {[llength $swaps] / 2}] $earliest $latest [get_full_name $latest_pin] [expr {$latest - $earliest}] \
  $start_spread]
report_stage "skew swaps"

source $::env(FLOW_DIR)/clock_slew.tcl
set clock_over [clock_slew_violators $clock_pin_slew_limit_ps]
puts "eco_skew: [expr {[llength $clock_over] / 2}] clock pins over $clock_pin_slew_limit_ps ps at TT"
report_check_types -max_slew -max_capacitance -violators > $reports/eco_skew_drv.rpt
report_checks -path_delay min -group_path_count 200 -format end -slack_max 0 > $reports/eco_skew_hold_endpoints.rpt
report_checks -path_delay max -group_path_count 200 -format end -slack_max 0 > $reports/eco_skew_setup_endpoints.rpt
write_swapped $build/eco_patch.odb $build/eco_skew.odb
