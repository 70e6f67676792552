source $::env(FLOW_DIR)/session.tcl

# Early timing view of the tile at one corner
# write_timing_model gives each output one clock-to-output arc, which the timer takes for early
# and late alike. Its values lie near the latest path to the output, so on the outputs that the
# lane-enable flop forces to zero (cmp_bits, fault_bits, gather_data, st_strb) the earliest path
# is up to 71 ps shorter at FF than the view says (tile alone, against the extracted wires), and a
# top timed on the view alone reads hold from the tile up to that much better than flat timing.
# This view is the late view with each output arc's delays replaced by the earliest arrival at
# the output, at each load of its table, with the constraints and parasitics that the late view
# was written from. Read with read_liberty -min, it gives the top's hold analysis those arrivals;
# input pins keep the late view's checks.
set ::env(VXU_VIEWS) 1
set ::clock_tree_built 1
read_db $build/final.odb
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set suffix [string tolower $corner]
read_spef $build/views/${design}_$suffix.spef

set late_view $build/views/${design}_$suffix.lib
set early_view $build/views/${design}_${suffix}_early.lib
set file [open $late_view]
set lines [split [read $file] \n]
close $file

# the loads of each output arc's table, and the output pins in the order of the file
proc table_values {line} {
  if {![regexp {^\s*(?:index_1|values)\("([^"]*)"\);\s*$} $line -> list]} {
    error "views_early: unparsed table line: $line"
  }
  return [lmap value [split $list ,] {string trim $value}]
}
set pin ""
set loads {}
set outputs {}
for {set at 0} {$at < [llength $lines]} {incr at} {
  set line [lindex $lines $at]
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*bus\(} $line]} {
    # a bus group's own direction names no pin
    set pin ""
  } elseif {[regexp {^\s*direction : output;} $line] && $pin ne ""} {
    lappend outputs $pin
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line] && $pin in $outputs} {
    set index [table_values [lindex $lines $at+1]]
    if {[dict exists $loads $pin] && [dict get $loads $pin] ne $index} {
      error "views_early: $pin has arcs on different loads"
    }
    dict set loads $pin $index
  }
}
if {[llength $outputs] == 0} {
  error "views_early: no output pin in $late_view"
}
foreach pin $outputs {
  if {![dict exists $loads $pin]} {
    error "views_early: output $pin has no clock-to-output arc in $late_view"
  }
}

# earliest arrival at each output, rising and falling, at each load of its table
set all_loads [lsort -real -unique [concat {*}[dict values $loads]]]
foreach load $all_loads {
  set_load $load [all_outputs]
  foreach pin $outputs {
    if {[lsearch -exact -real [dict get $loads $pin] $load] < 0} {
      continue
    }
    set port [get_ports -quiet $pin]
    if {[llength $port] != 1} {
      error "views_early: no port $pin in $design"
    }
    foreach edge {rise fall} {
      set paths [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 1]
      if {[llength $paths] != 1} {
        error "views_early: no early path to the $edge of $pin"
      }
      set arrival [expr {[[lindex $paths 0] data_arrival_time] * 1e12}]
      dict lappend early $pin,$edge [format %.5f $arrival]
    }
  }
}

# the late view, with the early values in each output arc
set out {}
set pin ""
set replaced 0
for {set at 0} {$at < [llength $lines]} {incr at} {
  set line [lindex $lines $at]
  if {[regexp {^(\s*library\s*\()([^)]+)(\).*)$} $line -> head name tail]} {
    set line "$head${name}_early$tail"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge] && $pin in $outputs} {
    lappend out $line [lindex $lines $at+1]
    set values_line [lindex $lines $at+2]
    set late [table_values $values_line]
    set values [dict get $early $pin,$edge]
    if {[llength $late] != [llength $values]} {
      error "views_early: $pin $edge has [llength $late] values, [llength $values] arrivals"
    }
    foreach value $values late_value $late {
      if {$value > $late_value + 1.0} {
        puts "views_early: note, $pin $edge early arrival $value ps over the late view's $late_value ps"
      }
    }
    regexp {^(\s*)} $values_line -> indent
    lappend out "${indent}values(\"[join $values {,}]\");"
    incr at 2
    incr replaced
    continue
  }
  lappend out $line
}
if {$replaced != 2 * [llength $outputs]} {
  error "views_early: replaced $replaced tables for [llength $outputs] outputs"
}
set file [open $early_view.tmp w]
puts -nonewline $file [join $out \n]
close $file
file rename -force $early_view.tmp $early_view
puts "views_early: $early_view, [llength $outputs] outputs at [llength $all_loads] loads"
