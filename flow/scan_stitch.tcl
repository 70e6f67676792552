source $::env(FLOW_DIR)/$design/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_master [$db findMaster $scan_flop]
set buffer_master [$db findMaster $scan_port_buffer]
set chain_count [llength $scan_chains]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc centre {shape} {
  set box [$shape getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return [$port getNet]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block "[plain_name $inst]_$pin"]
  }
  return [$iterm getNet]
}

# Every pin that the chains take over is tied low, and the tie goes once nothing else hangs on it.
proc release_tie {iterm} {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::tie_lo_cell} {
    error "scan stitch: [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] is not on a tie-low cell"
  }
  $iterm disconnect
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# clock source of a register, through clock gates and buffers
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "scan stitch: no clock on [plain_name $inst]"
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    if {[$net getFirstOutput] eq "NULL"} {
      error "scan stitch: clock of [plain_name $inst] has no driver"
    }
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      error "scan stitch: clock of [plain_name $inst] comes from $master [plain_name $driver]"
    }
  }
  error "scan stitch: clock of [plain_name $inst] not traced to a port"
}

# scan flops by clock
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getType] eq "BLOCK"} {
    set tile_insts([plain_name $tile]) $tile
  }
}
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $scan_master} {
    lappend clock_flops([clock_source $inst]) $inst
    continue
  }
  if {![$master isSequential] || [string match ICG* [$master getName]] || [$master getType] eq "BLOCK"} {
    continue
  }
  set name [plain_name $inst]
  set match 0
  foreach pattern $scan_kept_flops {
    if {[string match $pattern $name]} {
      set match 1
    }
  }
  if {!$match} {
    error "scan stitch: $name is a [$master getName], neither a scan flop nor a listed synchronizer stage"
  }
  incr kept
}
foreach clock [array names clock_flops] {
  set found 0
  foreach chain $scan_chains {
    if {[dict get $chain clock] eq $clock} {
      set found 1
    }
  }
  if {!$found} {
    error "scan stitch: [llength $clock_flops($clock)] flops on $clock belong to no chain"
  }
}
set used_tiles {}
foreach chain $scan_chains {
  foreach {tile_name tile_chain} [dict get $chain tiles] {
    if {![info exists tile_insts($tile_name)]} {
      error "scan stitch: no tile $tile_name"
    }
    lappend used_tiles $tile_name
  }
}
if {[llength [lsort -unique $used_tiles]] != [array size tile_insts]} {
  error "scan stitch: tiles [lsort [array names tile_insts]], chains thread [lsort -unique $used_tiles]"
}

# share of each chain
# Chains of one clock take equal shares of its flops, cut by x in the order of their tiles, so that
# each chain keeps to a strip beside its own tiles.
foreach clock [array names clock_flops] {
  set members {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set plan [lindex $scan_chains $chain]
    if {[dict get $plan clock] ne $clock} {
      continue
    }
    set x 0
    foreach {tile_name tile_chain} [dict get $plan tiles] {
      set x [expr {$x + [[$tile_insts($tile_name) getBBox] xMin]}]
    }
    lappend members [list $chain $x]
  }
  set members [lsort -integer -index 1 $members]
  set points {}
  foreach inst $clock_flops($clock) {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 1 [lsort -integer -index 2 $points]]
  set total [llength $points]
  set count [llength $members]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set chain_share([lindex $members $index 0]) [lrange $points $first $last]
  }
}

# serpentine order
# Bands run along the longer side of the strip, about two flop spacings wide, and the first band
# is the one nearest the chain's scan input.
proc serpentine {points entry} {
  if {[llength $points] == 0} {
    return {}
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0] + 1}]
  set height [expr {[lindex $ys end] - [lindex $ys 0] + 1}]
  if {$width >= $height} {
    set across 2
    set along 1
  } else {
    set across 1
    set along 2
  }
  set band [expr {max(int(2 * sqrt(double($width) * $height / [llength $points])), 270)}]
  set low [lindex [lsort -integer [lmap point $points {lindex $point $across}]] 0]
  set bands {}
  foreach point $points {
    dict lappend bands [expr {([lindex $point $across] - $low) / $band}] $point
  }
  set numbers [lsort -integer [dict keys $bands]]
  set entry_across [lindex $entry [expr {$across - 1}]]
  set entry_along [lindex $entry [expr {$along - 1}]]
  if {abs($entry_across - $low - [lindex $numbers end] * $band) < abs($entry_across - $low)} {
    set numbers [lreverse $numbers]
  }
  set first [lsort -integer -index $along [dict get $bands [lindex $numbers 0]]]
  set forward [expr {abs($entry_along - [lindex $first 0 $along]) <= abs($entry_along - [lindex $first end $along])}]
  set order {}
  foreach number $numbers {
    set row [lsort -integer -index $along [dict get $bands $number]]
    if {!$forward} {
      set row [lreverse $row]
    }
    foreach point $row {
      lappend order [lindex $point 0]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# stitching
# Tiles come first, so that every chain ends on a flop. A lockup latch launches on the falling edge,
# and its half cycle does not cover the wire from a far tile back to the west edge in func timing.
set report [open $reports/scan_chains.txt.tmp w]
puts $report "# chain position kind instance tile_chain"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set plan [lindex $scan_chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    error "scan stitch: no port scan_in\[$chain\]"
  }
  set points [expr {[info exists chain_share($chain)] ? $chain_share($chain) : {}}]
  set tile_order {}
  foreach {tile_name tile_chain} [dict get $plan tiles] {
    lappend tile_order [list $tile_name $tile_chain [[$tile_insts($tile_name) getBBox] xMin]]
  }
  set tile_order [lsort -integer -index 2 $tile_order]
  if {[llength $points] + [llength $tile_order] == 0} {
    error "scan stitch: chain $chain has no flops"
  }
  puts $report "chain $chain [dict get $plan clock] scan_in\[$chain\] scan_out\[$chain\]"

  # scan input buffer
  set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$input_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input_buffer findITerm Y] connect $previous
  $input_buffer setLocation {*}[centre $scan_in]
  $input_buffer setPlacementStatus PLACED
  set entry [centre $scan_in]

  # tiles, each followed by a lockup latch open while clk is low
  set position 0
  set tile_index 0
  foreach tile_entry $tile_order {
    lassign $tile_entry tile_name tile_chain
    set tile $tile_insts($tile_name)
    set shift_in [$tile findITerm "scan_in\[$tile_chain\]"]
    release_tie $shift_in
    $shift_in connect $previous
    set lockup_name scan_lockup_${chain}_$tile_index
    set lockup [odb::dbInst_create $block [$db findMaster $scan_lockup_cell] $lockup_name]
    [$lockup findITerm D] connect [output_net $tile "scan_out\[$tile_chain\]"]
    [$lockup findITerm CLK] connect [[$tile findITerm $scan_tile_clock] getNet]
    set previous [odb::dbNet_create $block ${lockup_name}_out]
    [$lockup findITerm Q] connect $previous
    lassign [centre [$tile findITerm "scan_out\[$tile_chain\]"]] x y
    set y [expr {min($y, [[$tile getBBox] yMin] - 2 * round($row_height * $dbu))}]
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    set entry [list $x $y]
    incr lockups
    puts $report "$chain $position tile $tile_name $tile_chain"
    puts $report "$chain $position lockup $lockup_name"
    incr tile_index
    incr position
  }

  foreach inst [serpentine $points $entry] {
    set shift_in [$inst findITerm SI]
    release_tie $shift_in
    $shift_in connect $previous
    set previous [output_net $inst QN]
    puts $report "$chain $position flop [plain_name $inst]"
    incr position
  }

  # scan output buffer
  # Synthesis leaves the RTL's constant on each scan output as a buffer fed by a tie cell.
  set driver [[port_net "scan_out\[$chain\]"] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan stitch: scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [[$driver getInst] findITerm A]
  release_tie $buffer_input
  $buffer_input connect $previous
  puts "scan stitch: chain $chain, [llength $points] flops and [llength $tile_order] tiles"
}
close $report
file rename -force $reports/scan_chains.txt.tmp $reports/scan_chains.txt

# nothing may stay off a chain
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $scan_master} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq $tie_lo_cell} {
    error "scan stitch: [plain_name $inst] is on no chain"
  }
}
set flop_total 0
foreach clock [array names clock_flops] {
  incr flop_total [llength $clock_flops($clock)]
}
puts "scan stitch: $chain_count chains, $flop_total flops, $lockups lockup latches, $kept synchronizer flops left out"
