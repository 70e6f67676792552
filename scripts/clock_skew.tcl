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

# latency of a sink: the midpoint of its early and late arrival from the clk edge that triggers it,
# so that the 5% derates do not widen the spread
set clock [sta::find_clock clk]
set latency {}
foreach {pin edge} $sinks {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> name source kind]} {
          fail "unparsed clock tag at [get_full_name $pin]: [$path tag]"
        }
        if {$name ne "clk" || $source ne $mark} {
          continue
        }
        if {$kind ne "prop"} {
          fail "clk is ideal at [get_full_name $pin]"
        }
        set time [expr {([$path arrival] - [$clock time $edge]) * 1e12}]
        if {$side eq "min"} {
          lappend early $time
        } else {
          lappend late $time
        }
      }
      $paths finish
    }
  }
  if {![llength $early] || ![llength $late]} {
    fail "no clk arrival at [get_full_name $pin]"
  }
  dict set latency $pin [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0}]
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
dict for {pin time} $latency {
  dict lappend by_level [level_of $pin] $time
}

# port registers of the unit's clk ports: the load return and issue channel inputs land on them, and
# the store, status and ready outputs leave from them
set inputs [get_ports -quiet {iss_valid iss_op* iss_scalar_* ld_*}]
set outputs [get_ports -quiet {iss_ready sts_* st_*}]
if {![llength $inputs] || ![llength $outputs]} {
  fail "the netlist lacks the unit's clk ports"
}
set port_times {}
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
foreach register [lsort -unique $registers] {
  foreach pin [get_pins -of_objects $register -filter "is_register_clock == 1"] {
    if {[dict exists $latency $pin]} {
      lappend port_times [dict get $latency $pin]
    }
  }
}
if {![llength $port_times]} {
  fail "no port register on clk"
}

# report
proc row {name times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  format "%-22s %7d %9.1f %9.1f %9.1f" $name [llength $times] $low $high [expr {$high - $low}]
}

set all [dict values $latency]
set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
set port_spread [expr {[tcl::mathfunc::max {*}$port_times] - [tcl::mathfunc::min {*}$port_times]}]
puts $out "Latency of the active clk edge at each register clock pin, midway between early and late."
puts $out "[dict size $sinks] sinks on clk, $others on other clocks."
puts $out ""
puts $out [format "%-22s %7s %9s %9s %9s" level sinks "min ps" "max ps" "spread ps"]
foreach level [concat vxu $tile_names] {
  if {[dict exists $by_level $level]} {
    puts $out [row $level [dict get $by_level $level]]
  } else {
    fail "no clk sink in $level"
  }
}
puts $out [row "port registers" $port_times]
puts $out [row "all" $all]
puts $out ""
puts $out [format "skew %.1f ps, port registers %.1f ps, limit %.0f ps" $skew $port_spread $limit_ps]
close $out

puts [format "clock_skew: %.1f ps across [dict size $sinks] sinks at $corner, port registers %.1f ps, report in %s" \
  $skew $port_spread $::env(REPORT)]
if {$skew > $limit_ps} {
  fail [format "skew %.1f ps at %s, over the %.0f ps limit" $skew $corner $limit_ps]
}
