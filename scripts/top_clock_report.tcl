source $::env(FLOW_DIR)/session.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build/cts.odb"}]
set ::clock_tree_built 1
read_db $database
read_sdc $::env(SDC)
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack -max

# tile insertion at each corner, from the tile views
foreach corner $corners {
  set view [string map [list _ss.lib _[string tolower $corner].lib] [lindex $macro_libs 0]]
  set file [open $view]
  set text [read $file]
  close $file
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.e]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      error "top_clock_report: $view has no ${side}_clock_tree_path"
    }
    set insertion($corner,$side) $value
  }
}

# latency of a clock pin at each corner in ps, midway between early and late
proc latencies {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk]} {
    error "top_clock_report: no clk arrival at [get_full_name $pin]"
  }
  set result {}
  dict for {corner seconds} [dict get $found clk] {
    dict set result $corner [expr {$seconds * 1e12}]
  }
  if {[dict size $result] == 1} {
    set result [dict create [lindex $::corners 0] [lindex [dict values $result] 0]]
  }
  return $result
}

set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == $tile_master" *] -filter "name == clk"]
set top_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_register_clock"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $tile_master} {
    lappend top_pins $pin
  }
}
if {![llength $tile_pins] || ![llength $top_pins]} {
  error "top_clock_report: [llength $tile_pins] tile clock pins and [llength $top_pins] top registers on clk"
}

# per corner: tile pins, top registers, and the tile registers flat
foreach corner $corners {
  set pin_times {}
  foreach pin $tile_pins {
    lappend pin_times [dict get [latencies $pin] $corner]
  }
  set top_times {}
  foreach pin $top_pins {
    lappend top_times [dict get [latencies $pin] $corner]
  }
  set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
  set top_min [tcl::mathfunc::min {*}$top_times]
  set top_max [tcl::mathfunc::max {*}$top_times]
  puts [format "corner %s: tile insertion %.1f to %.1f ps" $corner $insertion($corner,min) $insertion($corner,max)]
  puts [format "  %-28s %9s %9s %9s" pin latency registers lead]
  foreach pin $tile_pins time $pin_times {
    set middle [expr {$time + ($insertion($corner,min) + $insertion($corner,max)) / 2.0}]
    puts [format "  %-28s %9.1f %9.1f %9.1f" [get_full_name $pin] $time $middle [expr {$top_mean - $time}]]
  }
  set low [expr {min($top_min, [tcl::mathfunc::min {*}$pin_times] + $insertion($corner,min))}]
  set high [expr {max($top_max, [tcl::mathfunc::max {*}$pin_times] + $insertion($corner,max))}]
  puts [format "  top registers: %d, mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" \
    [llength $top_times] $top_mean $top_min $top_max [expr {$top_max - $top_min}]]
  puts [format "  flat, with the tile registers at the pin plus the view's insertion: %.1f to %.1f ps, skew %.1f ps" \
    $low $high [expr {$high - $low}]]
}

# worst slew at the clock pins of the registers and tiles, over the loaded corners
set worst 0.0
foreach pin [concat $tile_pins $top_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "worst clock pin slew over %s: %.1f ps at %s" $corners $worst $worst_pin]

# clock network cells
set counts [dict create]
foreach net [sta::find_all_clk_nets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $driver ne ""} {
    dict incr counts [[[$driver getInst] getMaster] getName]
  }
}
puts "clock network drivers: [lsort -stride 2 $counts]"
