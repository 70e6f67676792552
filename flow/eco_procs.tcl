# procedures of the ECO stages on the routed database

# Wire model of the nets that an ECO changes, which are timed on placement estimates (read_extracted).
# On pass 15's routed top, estimating every net of clk with the clock layer's resistance and
# capacitance put its tree cells' inputs 16 to 159 ps later than the extraction at SS (98 ps on
# average); with the designed structure's balance model they came out -26 to +45 ps from it (8.6 ps
# on average), a few ps per net.
if {[info exists clock_balance_rc]} {
  set_wire_rc -clock -resistance [lindex $clock_balance_rc 0] -capacitance [lindex $clock_balance_rc 1]
}

# extracted parasitics at every loaded corner
set reuse_parasitics [expr {[info exists ::env(ECO_TRIAL)] || [info exists ::env(ECO_RESUME)]}]
proc read_extracted {path} {
  global corners
  # A trial reads the parasitics of an earlier trial on the same database, and a resumed stage
  # those written with the database it resumes from, once.
  if {$::reuse_parasitics && [file exists $path]} {
    set ::reuse_parasitics 0
  } else {
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $path
  }
  # Estimates first: the resizer then re-estimates from the placement every net that a later
  # buffer or cell changes, where with extracted parasitics alone such a net loses its wires and
  # is timed without them (on pass 15 the ECO's clock buffers read 16 ps of slew at their sinks).
  # The extracted parasitics replace the estimates of every net that they hold.
  estimate_parasitics -placement
  if {[llength $corners] > 1} {
    foreach name $corners {
      read_spef -corner $name $path
    }
  } else {
    read_spef $path
  }
}
# Threshold swaps on the failing paths, from LVT to the SLVT cell of the same size, which has the
# same footprint and pins, so the wires stay. repair_timing's own vt_swap sequence also sized cells
# up, and on the tile's routed database it removed the wires of the 533 nets that it touched.
proc swap_thresholds {rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds && [sta::worst_slack -max] < 0} {incr round} {
    set insts {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} {
          dict set insts [get_full_name $cell] [sta::sta_to_db_inst $cell]
        }
      }
    }
    set count 0
    dict for {name inst} $insts {
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $master]} {
        continue
      }
      set twin [[ord::get_db] findMaster [string range $master 0 end-1]SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        lappend ::swaps [$inst getName] [$twin getName]
        incr count
      }
    }
    puts "eco: threshold swaps, round $round: $count"
    if {$count == 0} {
      break
    }
  }
}

# Extraction drops the router's patches from the database, so the stage writes a database read
# before any extraction, with the swaps made here.
set swaps {}
proc write_swapped {source target} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $source
  set block [[$database getChip] getBlock]
  foreach {name master} $::swaps {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: $source has no instance $name to swap"
    }
    $inst swapMaster [$database findMaster $master]
  }
  odb::write_db $database $target.tmp
  file rename -force $target.tmp $target
  odb::dbDatabase_destroy $database
  puts "eco: wrote $target from $source with [expr {[llength $::swaps] / 2}] threshold swaps"
}

