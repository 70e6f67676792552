# Report: where the falling edge of clk falls behind the rising edge in the top's tree
# A report for reading, with no limit: it stops on any pin that the timer gives no arrival and when
# more than one corner is loaded, and prints, at the corner loaded (SS unless CORNER says otherwise),
#  - the lag (falling less rising arrival) at the top's register clock pins and the tiles' clk pins,
#    by the kind of the sink's driver (a clock gate's output or a buffer);
#  - the lag that each master of the tree adds, in its cells and in the wires into them, summed and
#    per cell;
#  - the path of the sinks with the most and the least lag, cell by cell.
# Environment as for a flow stage of the top, with CLOCK_DB (a database after the tree) and, where the
# database is routed, CLOCK_SPEF (its extracted parasitics); without CLOCK_SPEF the wires are estimated
# from placement as in the clock-tree stage. `make report-clock-edges CLOCK_DB=...` runs it.
source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/eco_clock.tcl

set ::clock_tree_built 1
read_db $::env(CLOCK_DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_layer
  estimate_parasitics -placement
}
sta::worst_slack -max
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "clock_edge_report: load one corner, not $corners"
}

# arrival of one source edge of clk at a pin in ps, midway between early and late, at the one
# corner loaded; behind an inverter the pin's transition is the other one
proc edge_arrival {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach transition {rise fall} {
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $transition $side] {
        lassign $key clock corner source
        if {$clock eq "clk" && $source eq $edge} {
          dict lappend times $corner $time
        }
      }
    }
  }
  # with one corner loaded the timer names it "default"
  if {[dict size $times] != 1} {
    error "clock_edge_report: no single clk $edge arrival at [get_full_name $pin]"
  }
  set values [lindex [dict values $times] 0]
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0 * 1e12}]
}
proc lag {pin} {
  return [expr {[edge_arrival $pin fall] - [edge_arrival $pin rise]}]
}
proc output_pin {cell} {
  return [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
}

set tree [eco_clock_tree]
set parents [dict get $tree parent]
set inputs [dict get $tree input]

# lag at each tree cell's input and output
set lag_in {}
set lag_out {}
# The tree's dummy loads (clkload*) drive no net and are left out.
dict for {cell pin} $inputs {
  set net [get_nets -quiet -of_objects [output_pin $cell]]
  if {$net eq "" || $net eq "NULL"} {
    dict unset parents $cell
    continue
  }
  dict set lag_in $cell [lag $pin]
  dict set lag_out $cell [lag [output_pin $cell]]
}
set port_lag 0.0

# per master: lag added in the cells and in the wires into them
set by_master {}
dict for {cell parent} $parents {
  set master [get_property [get_cells $cell] ref_name]
  set upstream [expr {$parent eq "ROOT" ? $port_lag : [dict get $lag_out $parent]}]
  set wire [expr {[dict get $lag_in $cell] - $upstream}]
  set own [expr {[dict get $lag_out $cell] - [dict get $lag_in $cell]}]
  if {![dict exists $by_master $master]} {
    dict set by_master $master {0 0.0 0.0}
  }
  lassign [dict get $by_master $master] count cells wires
  dict set by_master $master [list [incr count] [expr {$cells + $own}] [expr {$wires + $wire}]]
}
puts "clock_edge_report: corner $corner, [dict size $parents] tree cells"
puts [format "%-28s %6s %10s %10s %10s" master cells "cell lag" "wire lag" "per cell"]
dict for {master values} $by_master {
  lassign $values count cells wires
  puts [format "%-28s %6d %10.1f %10.1f %10.2f" $master $count $cells $wires [expr {($cells + $wires) / $count}]]
}

# sinks: the top's registers and the tiles' clk pins, with the kind of their driver
set sinks {}
foreach kind {registers tiles} {
  dict for {parent pins} [dict get $tree $kind] {
    set driver [expr {$parent eq "ROOT" ? "port" : [get_property [get_cells $parent] ref_name]}]
    set gated [expr {$parent ne "ROOT" && [string match ICG* $driver]}]
    # behind a gate: any clock gate on the way to the root
    set up $parent
    while {$up ne "ROOT"} {
      if {[string match ICG* [get_property [get_cells $up] ref_name]]} {
        set gated 1
        break
      }
      set up [dict get $parents $up]
    }
    foreach pin $pins {
      lappend sinks [list [get_full_name $pin] $kind $gated [edge_arrival $pin rise] [edge_arrival $pin fall] $parent]
    }
  }
}
foreach kind {registers tiles} {
  foreach gated {0 1} {
    set lags {}
    set rises {}
    set falls {}
    foreach sink $sinks {
      lassign $sink name k g rise fall
      if {$k eq $kind && $g == $gated} {
        lappend lags [expr {$fall - $rise}]
        lappend rises $rise
        lappend falls $fall
      }
    }
    if {[llength $lags]} {
      puts [format "%-9s %-9s %6d sinks: lag %.1f to %.1f ps, rise %.1f to %.1f ps, fall %.1f to %.1f ps" \
        $kind [expr {$gated ? "gated" : "ungated"}] [llength $lags] \
        [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags] \
        [tcl::mathfunc::min {*}$rises] [tcl::mathfunc::max {*}$rises] \
        [tcl::mathfunc::min {*}$falls] [tcl::mathfunc::max {*}$falls]]
    }
  }
}

# the paths of the sinks with the most and the least lag
proc show_path {sink} {
  lassign $sink name kind gated rise fall parent
  puts [format "  %s (%s): rise %.1f, fall %.1f, lag %.1f ps" $name $kind $rise $fall [expr {$fall - $rise}]]
  set path {}
  set up $parent
  while {$up ne "ROOT"} {
    set path [linsert $path 0 $up]
    set up [dict get $::parents $up]
  }
  foreach cell $path {
    set out [output_pin $cell]
    puts [format "    %-48s %-26s in lag %6.1f  out rise %7.1f fall %7.1f lag %6.1f" $cell \
      [get_property [get_cells $cell] ref_name] [dict get $::lag_in $cell] [edge_arrival $out rise] \
      [edge_arrival $out fall] [dict get $::lag_out $cell]]
  }
}
set ordered [lsort -real -index 0 [lmap sink $sinks {list [expr {[lindex $sink 4] - [lindex $sink 3]}] $sink}]]
puts "most lag:"
foreach item [lrange $ordered end-2 end] {
  show_path [lindex $item 1]
}
puts "least lag:"
foreach item [lrange $ordered 0 2] {
  show_path [lindex $item 1]
}
set by_fall [lsort -real -index 4 $sinks]
puts "latest falling edge:"
foreach sink [lrange $by_fall end-2 end] {
  show_path $sink
}
puts "earliest falling edge:"
foreach sink [lrange $by_fall 0 2] {
  show_path $sink
}
