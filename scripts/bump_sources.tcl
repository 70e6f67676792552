# Prints the [power] sources of the top: the bump sites, one VDD and one VSS every 50 um along
# three rows, each as three points on the nearest M9 strap of its net under a 16 um pad.
# usage: openroad -exit scripts/bump_sources.tcl (env ODB, OUT)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

set pitch 50.0
set rows [list [expr {$height / 6}] [expr {$height / 2}] [expr {5 * $height / 6}]]
set first [dict create VDD 25.0 VSS 50.0]
set pad_points {-6.0 0.0 6.0}

set lines {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "bump sources: no net $name"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {[llength $straps] == 0} {
    error "bump sources: net $name has no M9 strap"
  }
  set points {}
  for {set x [dict get $first $name]} {$x < $width} {set x [expr {$x + $pitch}]} {
    set best {}
    foreach strap $straps {
      if {$best eq "" || abs([lindex $strap 0] - $x) < abs([lindex $best 0] - $x)} {
        set best $strap
      }
    }
    foreach y $rows {
      foreach offset $pad_points {
        set point_y [expr {$y + $offset}]
        if {$point_y < [lindex $best 1] || $point_y > [lindex $best 2]} {
          error "bump sources: $name bump at $x $y falls off its strap"
        }
        lappend points [format {["M9", %.3f, %.3f]} [lindex $best 0] $point_y]
      }
    }
  }
  lappend lines "sources.$name = \[\n  [join $points ",\n  "]\n\]"
  puts "bump sources: $name [llength $points] points"
}

set file [open $::env(OUT) w]
puts $file [join $lines "\n"]
close $file
