# cell census of the block: counts, flavors, flops and the register slice
proc cell_census {file_name {slice ""}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  array set count {cells 0 slvt 0 flops 0 gates 0 ties 0 buffers 0 physical 0 macros 0}
  set area 0.0
  set slice_area 0.0
  set slice_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
      incr count(physical)
      continue
    }
    if {[$master isBlock]} {
      incr count(macros)
      continue
    }
    set name [$master getName]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr count(cells)
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $name]} {
      incr count(slvt)
    }
    if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
      incr count(ties)
    } elseif {[string match ICG* $name]} {
      incr count(gates)
    } elseif {[$master isSequential]} {
      incr count(flops)
    } elseif {[regexp {^(BUF|HB)} $name]} {
      incr count(buffers)
    }
    if {$slice ne "" && [string match "$slice/*" [$inst getName]]} {
      incr slice_cells
      set slice_area [expr {$slice_area + $cell_area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set lines [list \
    [format "cells %d (ties %d, buffers %d, flops %d, clock gates %d), physical %d, macros %d" \
      $count(cells) $count(ties) $count(buffers) $count(flops) $count(gates) $count(physical) \
      $count(macros)] \
    [format "slvt %d of %d cells, %.1f%%; without ties %.1f%%" $count(slvt) $count(cells) \
      [expr {100.0 * $count(slvt) / $count(cells)}] \
      [expr {100.0 * $count(slvt) / ($count(cells) - $count(ties))}]] \
    [format "cell area %.1f um2 in a core of %.1f um2, %.1f%%, macros excluded" $area $core_area \
      [expr {100.0 * $area / $core_area}]]]
  if {$slice ne ""} {
    lappend lines [format "register slice %s: %d cells, %.1f um2" $slice $slice_cells $slice_area]
  }
  set file [open $file_name w]
  foreach line $lines {
    puts "census: $line"
    puts $file $line
  }
  close $file
}
