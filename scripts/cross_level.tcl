# Cross-level budget table of the top, timed with the tile's Liberty view and placement parasitics.
# Usage: openroad -exit scripts/cross_level.tcl with DESIGN=vxu FLOW_DIR=flow BUILD_DIR=build/vxu
# THREADS KIT_LIB_DIR SDC and ODB (the placed or routed top) in the environment.

source $::env(FLOW_DIR)/session.tcl

foreach name {ODB SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "cross_level: FAIL, missing input $name"
    exit 1
  }
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $kit_dir/setRC.tcl
estimate_parasitics -placement

# rows of the budget table: name, tile pins, direction, top-side budget in ps
set rows {
  {"operation broadcast" {op_alu_* op_mac_*} in 700}
  {"byte-active mask" {mask_alu* mask_mac* mask_len*} in 700}
  {"load-write controls" {ldw_*} in 700}
  {"scatter" {scat_*} in 700}
  {"lane enable" {lane_en} in 700}
  {"core reset" {core_rst_n} in 700}
  {"compare bits" {cmp_bits*} out 650}
  {"fault flags" {fault_bits*} out 650}
  {"gather" {gather_data*} out 650}
}

set period [expr {1176.0 - 35.0}]
set failures 0
set out [open $build/reports/cross_level.rpt w]
set header [format "%-22s %4s %8s %8s %8s %8s  %s" row dir budget top tile slack verdict]
puts $header
puts $out $header

foreach row $rows {
  lassign $row label patterns direction budget
  set pins {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $tile_master" *] -filter "name =~ $pattern"] {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    puts "cross_level: FAIL, no tile pin matches $patterns"
    incr failures
    continue
  }

  # worst path through the row's pins, and the arrival at the tile pin on it
  set ends [find_timing_paths -through $pins -to [get_clocks clk] -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "cross_level: FAIL, no timed path through $label"
    incr failures
    continue
  }
  set end [lindex $ends 0]
  set slack [expr {[get_property $end slack]}]
  set pin_arrival ""
  set tile_pin ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[lsearch -exact $pins $pin] >= 0} {
      set pin_arrival [get_property $point arrival]
      set tile_pin $pin
    }
  }
  if {$pin_arrival eq ""} {
    puts "cross_level: FAIL, the worst path of $label does not pass a tile pin"
    incr failures
    continue
  }

  # top side: from the launch to the tile pin, or from the tile pin to the capture with its setup
  # The tile view of a placed tile carries the delay of its unbuilt clock net as a clock-tree
  # path, which the top subtracts from each clock-to-output arc while its clocks are ideal. The
  # tile side of a tile-launched row is therefore read from the arc itself, and the slack is
  # rebuilt from the two sides.
  if {$direction eq "in"} {
    set top_side $pin_arrival
    set tile_side [expr {$period - $slack - $pin_arrival}]
  } else {
    set top_side [expr {$period - $slack - $pin_arrival}]
    set tile_clk [get_pins -of_objects [get_cells -of_objects $tile_pin] -filter "name == clk"]
    set arc [get_timing_edges -from $tile_clk -to $tile_pin]
    if {[llength $arc] != 1} {
      puts "cross_level: FAIL, no clock-to-output arc for [get_full_name $tile_pin]"
      incr failures
      continue
    }
    set tile_side [expr {max([get_property $arc delay_max_rise], [get_property $arc delay_max_fall])}]
    set slack [expr {$period - $top_side - $tile_side}]
  }
  set verdict [expr {$top_side <= $budget && $slack >= 0 ? "within" : "over"}]
  if {$verdict ne "within"} {
    incr failures
  }
  set line [format "%-22s %4s %8.0f %8.1f %8.1f %8.1f  %s" $label $direction $budget $top_side $tile_side $slack $verdict]
  puts $line
  puts $out $line
}
close $out

if {$failures} {
  puts "cross_level: FAIL, $failures rows over budget or not timed"
  exit 1
}
puts "cross_level: PASS"
