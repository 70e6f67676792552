set check clock_skew
set title "Flat skew of clk across vxu and every vxu_lane"
set read_only 1
source scripts/flat_timing.tcl

# the specification's limit across all tiles and the top
set limit_ps 100.0

# sinks
# Every register clock pin is a sink, latches included. Clock gates are not registers, so their
# pins stay out. A slack query first brings every arrival up to date.
sta::worst_slack_cmd max
set sinks {}
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock clk -clock_pins] {
    dict set sinks $pin $edge
  }
}
set others 0
foreach other [all_clocks] {
  if {[get_name $other] ne "clk"} {
    incr others [llength [all_registers -clock $other -clock_pins]]
  }
}
set unclocked [expr {[llength [all_registers -clock_pins]] - [dict size $sinks] - $others}]
if {$unclocked != 0} {
  fail "$unclocked register clock pins are reached by no clock"
}
if {[dict size $sinks] == 0} {
  fail "clk reaches no register"
}

# Latency of a sink for each edge of clk: the midpoint of its early and late arrival from that
# source edge, so that the 5% derates do not widen the spread. Skew is the spread of one source edge's
# arrivals over all sinks. The edge that triggers a sink (rising for the flops, falling for the
# scan lockup latches) is kept as well: the spread of those mixed arrivals holds the tree's
# difference between its rise and fall delays, and is reported beside the skew, not as it.
set clock [sta::find_clock clk]
set latency {}
set active {}
foreach {pin edge} $sinks {
  set vertex [lindex [$pin vertices] 0]
  set early {rise {} fall {}}
  set late {rise {} fall {}}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> name source kind]} {
          fail "unparsed clock tag at [get_full_name $pin]: [$path tag]"
        }
        if {$name ne "clk"} {
          continue
        }
        if {$kind ne "prop"} {
          fail "clk is ideal at [get_full_name $pin]"
        }
        set source_edge [expr {$source eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [$clock time $source_edge]) * 1e12}]
        if {$side eq "min"} {
          dict lappend early $source_edge $time
        } else {
          dict lappend late $source_edge $time
        }
      }
      $paths finish
    }
  }
  foreach source_edge {rise fall} {
    set e [dict get $early $source_edge]
    set l [dict get $late $source_edge]
    if {![llength $e] || ![llength $l]} {
      fail "no arrival of the clk $source_edge edge at [get_full_name $pin]"
    }
    dict set latency $source_edge $pin [expr {([tcl::mathfunc::min {*}$e] + [tcl::mathfunc::max {*}$l]) / 2.0}]
  }
  dict set active $pin [dict get $latency $edge $pin]
}

# levels
proc level_of {pin} {
  set name [get_full_name $pin]
  foreach tile $::tile_names {
    if {[string first $tile/ $name] == 0} {
      return $tile
    }
  }
  return vxu
}

set by_level {}
foreach source_edge {rise fall} {
  dict for {pin time} [dict get $latency $source_edge] {
    dict lappend by_level "$source_edge [level_of $pin]" $time
  }
}

# port registers of the unit's clk ports: the load return and issue channel inputs land on them, and
# the store, status and ready outputs leave from them
set inputs [get_ports -quiet {iss_valid iss_op* iss_scalar_* ld_*}]
set outputs [get_ports -quiet {iss_ready sts_* st_*}]
if {![llength $inputs] || ![llength $outputs]} {
  fail "the netlist lacks the unit's clk ports"
}
set registers {}
foreach pin [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] {
  if {![$pin is_top_level_port]} {
    lappend registers [get_cells -of_objects $pin]
  }
}
foreach pin [get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled] {
  if {![$pin is_top_level_port]} {
    lappend registers [get_cells -of_objects $pin]
  }
}
set port_registers {}
foreach register [lsort -unique $registers] {
  foreach pin [get_pins -of_objects $register -filter "is_register_clock == 1"] {
    if {[dict exists $active $pin]} {
      lappend port_registers $pin
    }
  }
}
if {![llength $port_registers]} {
  fail "no port register on clk"
}
set port_times {rise {} fall {}}
foreach source_edge {rise fall} {
  foreach pin $port_registers {
    dict lappend port_times $source_edge [dict get $latency $source_edge $pin]
  }
}

# report
proc row {name times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  format "%-22s %7d %9.1f %9.1f %9.1f" $name [llength $times] $low $high [expr {$high - $low}]
}

proc spread {times} {
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}
set skew_of {}
set port_of {}
foreach source_edge {rise fall} {
  dict set skew_of $source_edge [spread [dict values [dict get $latency $source_edge]]]
  dict set port_of $source_edge [spread [dict get $port_times $source_edge]]
}
set skew [tcl::mathfunc::max {*}[dict values $skew_of]]
set port_spread [tcl::mathfunc::max {*}[dict values $port_of]]
set mixed [spread [dict values $active]]
puts $out "Latency of each clk edge at each register clock pin, midway between early and late."
puts $out "[dict size $sinks] sinks on clk, $others on other clocks."
foreach source_edge {rise fall} {
  puts $out ""
  puts $out "clk $source_edge edge"
  puts $out [format "%-22s %7s %9s %9s %9s" level sinks "min ps" "max ps" "spread ps"]
  foreach level [concat vxu $tile_names] {
    if {[dict exists $by_level "$source_edge $level"]} {
      puts $out [row $level [dict get $by_level "$source_edge $level"]]
    } else {
      fail "no clk sink in $level"
    }
  }
  puts $out [row "port registers" [dict get $port_times $source_edge]]
  puts $out [row "all" [dict values [dict get $latency $source_edge]]]
}
puts $out ""
puts $out [row "triggering edge, mixed" [dict values $active]]
puts $out ""
puts $out [format "skew %.1f ps (rise edge %.1f ps, fall edge %.1f ps), port registers %.1f ps, limit %.0f ps" \
  $skew [dict get $skew_of rise] [dict get $skew_of fall] $port_spread $limit_ps]
puts $out [format "each sink at the edge that triggers it (flops rise, latches fall): %.1f ps, not the skew" $mixed]
close $out

puts [format "clock_skew: %.1f ps across [dict size $sinks] sinks at $corner (rise edge %.1f, fall edge %.1f; triggering edges mixed %.1f), port registers %.1f ps, report in %s" \
  $skew [dict get $skew_of rise] [dict get $skew_of fall] $mixed $port_spread $::env(REPORT)]
if {$skew > $limit_ps} {
  fail [format "skew %.1f ps at %s, over the %.0f ps limit" $skew $corner $limit_ps]
}
