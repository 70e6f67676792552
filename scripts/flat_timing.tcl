# clock_skew.tcl and regfile_table.tcl set check and read_only, and source this script to read the
# same flat design.
if {![info exists check]} {
  set check flat_timing
  set title "Flat timing of vxu"
}

proc fail {message} {
  puts "$::check: FAIL, $message"
  exit 1
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# inputs
foreach name {CORNER TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF TOP_SDC REPORT KIT_LIB_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}
foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF TOP_SDC} {
  if {![file readable $::env($name)]} {
    fail "missing input $name, $::env($name)"
  }
}
set strict [expr {[info exists ::env(STRICT)] && $::env(STRICT) eq "1"}]
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

source flow/kit.tcl
set libs [kit_libs $corner [list $base_flavor $fast_flavor]]
foreach lib $libs {
  if {![file readable $lib]} {
    fail "missing input liberty, $lib"
  }
}

# The kit's SIMPLE libraries hold timing groups on output pins, which OpenSTA ignores. Every search
# also notes that the asynchronous clk and fclk share no period.
sta::suppress_msg_id 1212
sta::suppress_msg_id 1010
foreach lib $libs {
  read_liberty $lib
}

# netlists
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
sta::redirect_string_begin
link_design -no_black_boxes vxu
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  puts $messages
  fail "the netlists do not link cleanly"
}
set tiles [get_cells -quiet -filter "ref_name == vxu_lane" *]
if {[llength $tiles] == 0} {
  fail "no vxu_lane instance in $::env(TOP_NETLIST)"
}
set tile_names [lsort -dictionary [lmap tile $tiles { get_full_name $tile }]]
foreach tile $tile_names {
  if {![llength [get_cells -quiet [string map {[ \\[ ] \\]} $tile]/*]]} {
    fail "$tile has no cells, so vxu_lane did not come from $::env(LANE_NETLIST)"
  }
}

# parasitics
# The top's SPEF is read first, because reading a net at the top level replaces its whole network,
# the stretch inside a tile included.
sta::redirect_string_begin
read_spef $::env(TOP_SPEF)
foreach tile $tile_names {
  read_spef -path $tile $::env(LANE_SPEF)
}
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  puts [join [lrange [split $messages \n] 0 19] \n]
  fail "warnings while reading the parasitics"
}

# every driver with a load must be annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set lines [split [string trim [sta::redirect_string_end]] \n]
set unannotated {}
set partial {}
set list ""
foreach line $lines {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set list unannotated
    set expected($list) $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set list partial
    set expected($list) $count
  } elseif {$list ne "" && [regexp {^ (\S+)$} $line -> name]} {
    lappend $list $name
  } else {
    fail "unparsed line in the annotation report: $line"
  }
}
foreach list {unannotated partial} {
  if {![info exists expected($list)] || $expected($list) != [llength [set $list]]} {
    fail "the annotation report does not list its $list drivers"
  }
}

# Unconnected inputs of the top (unused opcode and address bits, scan inputs before stitching)
# drive no load and need no parasitics.
set missing {}
set unloaded 0
foreach name [concat $unannotated $partial] {
  set pin [get_ports -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    fail "unannotated driver $name is neither a port nor a pin"
  }
  set driver [get_full_name $pin]
  set loads [lmap load [get_fanout -from $pin -flat -pin_levels 1] {
    expr {[get_full_name $load] eq $driver ? [continue] : $load}
  }]
  if {[llength $loads]} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
if {[llength $missing]} {
  puts [join [lrange $missing 0 19] \n]
  fail "drivers with loads but missing parasitics: [llength $missing]"
}

# constraints
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# what was read
set out [open $::env(REPORT) w]
puts $out "$title, corner $corner"
puts $out ""
puts $out "liberty: [llength $libs] files of $::env(KIT_LIB_DIR) at $corner"
puts $out "netlist: $::env(TOP_NETLIST) (vxu)"
puts $out "netlist: $::env(LANE_NETLIST) (vxu_lane, [llength $tile_names] instances)"
puts $out "parasitics: $::env(TOP_SPEF) (vxu)"
puts $out "parasitics: $::env(LANE_SPEF) (each of [join $tile_names {, }])"
puts $out "constraints: $::env(TOP_SDC), mode func, clocks propagated"
puts $out "drivers without parasitics: $unloaded, none with a load"
puts $out ""
if {[info exists read_only]} {
  return
}

# flat summary
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
puts $out [format "%-14s %10s %12s %10s" check "worst ps" "total ps" failing]
puts $out [format "%-14s %10s %12s %10d" setup [ps $setup_worst] \
  [ps [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max]]
puts $out [format "%-14s %10s %12s %10d" hold [ps $hold_worst] \
  [ps [sta::total_negative_slack_cmd min]] [sta::endpoint_violation_count min]]
puts $out ""

puts $out [format "%-14s %10s %10s" "path group" "setup ps" "hold ps"]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set worst {}
  foreach side {max min} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
    lappend worst [expr {[llength $ends] ? [ps [[lindex $ends 0] slack]] : "none"}]
  }
  puts $out [format "%-14s %10s %10s" $group {*}$worst]
}
puts $out ""

# cross-level paths
# Rows of the table in Budgets across the tile boundary of the Figeac-VXU specification, then the
# load and store buses, which run from the unit's pins straight to tile registers and are budgeted
# in its Tile port budgets. Each row: name, tile pins, direction at the tile, launch and capture
# level, top and tile budgets in ps.
set rows {
  {"operation broadcast" {op_alu_* op_mac_*} in top tile 700 150}
  {"byte-active mask" {mask_*} in top tile 700 150}
  {"compare bits" {cmp_bits*} out tile top 650 200}
  {"fault flags" {fault_bits*} out tile top 650 200}
  {"gather" {gather_data*} out tile top 650 200}
  {"scatter" {scat_*} in top tile 700 150}
  {"lane enable" {lane_en} in top tile 700 150}
  {"load-write controls" {ldw_*} in top tile 700 150}
  {"core reset" {core_rst_n} in top tile 700 150}
  {"load return" {ld_data* ld_fault*} in port tile 40 381}
  {"store data" {st_data* st_strb*} out tile port 40 501}
}

# which tile a pin lies in, or "" for the top
proc tile_of {pin} {
  set name [get_full_name $pin]
  foreach tile $::tile_names {
    if {[string first $tile/ $name] == 0} {
      return $tile
    }
  }
  return ""
}

# the path group that OpenSTA files an end under
proc group_of {end} {
  if {[$end is_path_delay]} {
    return "path delay"
  }
  if {[$end is_gated_clock]} {
    return "gated clock"
  }
  if {[$end check_role] in {recovery removal}} {
    return asynchronous
  }
  return [get_name [$end target_clk]]
}

puts $out "Cross-level paths. Sides are split on the worst setup path. The net that crosses the tile"
puts $out "edge counts on the top side, and the capture register's setup time on the capturing side."
puts $out ""
set header [format "%-20s %-6s %-7s %-10s %-20s %9s %9s %8s %6s %8s %6s  %s" \
  path launch capture group tile "setup ps" "hold ps" top budget tile budget verdict]
puts $header
puts $out $header
set negative 0
foreach row $rows {
  lassign $row label patterns direction launch capture top_budget tile_budget
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet -of_objects $tiles -filter "name =~ $pattern"]
  }
  if {[llength $pins] == 0} {
    fail "no tile pin matches $patterns"
  }
  set starts [get_fanin -to $pins -flat -startpoints_only]
  if {[llength $starts] == 0} {
    fail "nothing launches the $label paths"
  }

  # hold first, because the next search frees the path ends of the last one
  set ends [find_timing_paths -from $starts -through $pins -path_delay min -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "no timed hold path through the $label pins"
  }
  set hold_slack [[lindex $ends 0] slack]
  set ends [find_timing_paths -from $starts -through $pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "no timed setup path through the $label pins"
  }
  set end [lindex $ends 0]
  set setup_slack [$end slack]
  set arrival [$end data_arrival_time]
  set setup_time [expr {[$end is_check] || [$end is_gated_clock] ? [$end margin] : 0.0}]
  set group [group_of $end]

  # The points live only until the next call into the timer, so they are copied out at once.
  set points [lmap point [get_property $end points] { list [$point pin] [$point arrival] }]

  # launch reference: the launching register's clock pin, or the input port
  lassign [lindex $points 0] first launch_time
  if {![$first is_top_level_port]} {
    set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $first] -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1} {
      fail "the $label path starts at [get_full_name $first], which has no single clock pin"
    }
    set launch_time [expr {[get_property [lindex $clock_pins 0] arrival_max_rise] * 1e-12}]
  }

  # boundary: the first point inside the tile, or the last one before the path leaves it
  set boundary ""
  set tile ""
  foreach point $points {
    lassign $point pin time
    set inside [tile_of $pin]
    if {$direction eq "in" && $inside ne ""} {
      set boundary $time
      set tile $inside
      break
    }
    if {$direction eq "out" && $inside ne ""} {
      set boundary $time
      set tile $inside
    }
  }
  if {$boundary eq ""} {
    fail "the worst $label path does not enter a tile"
  }
  if {$direction eq "in"} {
    set top_side [expr {$boundary - $launch_time}]
    set tile_side [expr {$arrival - $boundary + $setup_time}]
  } else {
    set tile_side [expr {$boundary - $launch_time}]
    set top_side [expr {$arrival - $boundary + $setup_time}]
  }

  set verdict within
  if {$top_side * 1e12 > $top_budget || $tile_side * 1e12 > $tile_budget} {
    set verdict "over budget"
  }
  if {$setup_slack < 0 || $hold_slack < 0} {
    incr negative
    set verdict "negative slack"
  }
  if {$group eq "gated clock"} {
    set verdict "ends at a clock gate"
  }
  set line [format "%-20s %-6s %-7s %-10s %-20s %9s %9s %8s %6d %8s %6d  %s" $label $launch $capture \
    $group $tile [ps $setup_slack] [ps $hold_slack] [ps $top_side] $top_budget [ps $tile_side] $tile_budget $verdict]
  puts $line
  puts $out $line
}
puts $out ""
close $out

# worst paths in full
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::env(REPORT)

puts "flat_timing: setup [ps $setup_worst] ps, hold [ps $hold_worst] ps at $corner, report in $::env(REPORT)"
if {$setup_worst < 0 || $hold_worst < 0 || $negative} {
  if {$strict} {
    fail "negative slack at $corner"
  }
  puts "flat_timing: negative slack at $corner, reported only"
}
