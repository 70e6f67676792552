set check regfile_table
set title "Register slice ports of every vxu_lane"
set read_only 1
source scripts/flat_timing.tcl

# How a port's paths are chosen, from rtl/vxu_lane_regfile.sv and its instance u_regfile in vxu_lane.
# Synthesis keeps the slice as its own module, and the flat tile netlist names its cells u_regfile/*.
#
# Read ports: read_data[p] feeds nothing but the operand register, which vxu_lane loads whole
# (operand_e <= read_data). The packed array is flattened, so operand_e[32 p + bit] is bit "bit" of
# port p. A read port's paths are all paths that end at its operand register bits: the address
# decode, the read mux tree and the write-through from the three write ports.
#
# Write ports: the D pins of the storage flops and the enable pins of the byte clock gates inside
# u_regfile end the paths of all three ports. A path belongs to the port whose register launches it,
# that is, a register that drives the port's enables, address or data in vxu_lane. The scatter
# register shares the ALU port. Every register that reaches the slice must belong to a port, or the
# run fails.
set read_ports {"ALU a" "ALU b" "MAC a" "MAC b" "MAC acc"}
set write_ports {
  "ALU w" {alu_result_w alu_wen_w alu_zero_w alu_vd_w alu_ew_w alu_local_w mask_alu_w mask_len_w
           compare_predicate scatter_valid scatter_vd scatter_we scatter_data}
  "MAC w" {mac_result_m mac_we_m mac_vd_m}
  "load w" {load_valid load_we load_vd load_select load_l3}
}
set ports [concat $read_ports [dict keys $write_ports]]

proc escape {name} {
  string map {[ \\[ ] \\]} $name
}

# the slice's cells and clock gate enables in each tile
set write_ends {}
set area {}
foreach tile $tile_names {
  set cells [get_cells -quiet [escape $tile]/u_regfile/*]
  if {![llength $cells]} {
    fail "no register slice cells in $tile"
  }
  set total 0.0
  foreach cell $cells {
    set master [get_property $cell liberty_cell]
    set total [expr {$total + [get_property $master area]}]
    if {[string match ICG* [get_name $master]]} {
      dict lappend write_ends $tile [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
    }
  }
  dict set area $tile $total
}

# storage flops of the slice, and the operand register bits of each read port
set operands {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[regexp {^([^/]+)/u_regfile/[^/]+/D$} $name -> tile]} {
    dict lappend write_ends $tile $pin
  } elseif {[regexp {^([^/]+)/operand_e\[(\d+)\][^/]*/D$} $name -> tile bit]} {
    dict lappend operands $tile $bit $pin
  }
}
foreach tile $tile_names {
  if {![dict exists $operands $tile]} {
    fail "no operand register in $tile"
  }
  set bits [dict get $operands $tile]
  set width [expr {[llength $bits] / 2 / [llength $read_ports]}]
  if {$width == 0 || [llength $bits] != 2 * $width * [llength $read_ports]} {
    fail "$tile has [expr {[llength $bits] / 2}] operand register bits, not [llength $read_ports] ports of equal width"
  }
  foreach {bit pin} $bits {
    if {$bit >= $width * [llength $read_ports]} {
      fail "operand register bit $bit of $tile lies beyond the [llength $read_ports] read ports"
    }
    lappend read_ends($tile,[lindex $read_ports [expr {$bit / $width}]]) $pin
  }
}

# launching registers of each write port
foreach tile $tile_names {
  foreach start [get_fanin -to [dict get $write_ends $tile] -flat -startpoints_only] {
    set name [get_full_name $start]
    set local [string range $name [string length $tile/] end]
    if {[string first $tile/ $name] != 0 || ![regexp {^([A-Za-z_][A-Za-z0-9_.]*)} $local -> register]} {
      fail "the slice of $tile is reached from $name, outside the tile's registers"
    }
    set owner ""
    dict for {port registers} $write_ports {
      if {$register in $registers} {
        set owner $port
      }
    }
    if {$owner eq ""} {
      fail "$name reaches the slice of $tile and belongs to no write port"
    }
    lappend sources($tile,$owner) $start
  }
}

# worst slack of each port in each tile
# One search a port covers all tiles and both checks, because a search that starts from given
# registers costs about as much for one tile and one check as for sixteen and two.
proc worst_by_tile {ends args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -to $ends -path_delay min_max -group_path_count [llength $ends] \
                 -endpoint_path_count 1] {
    set key [list [$end min_max] [lindex [split [get_full_name [$end pin]] /] 0]]
    set slack [$end slack]
    if {![dict exists $worst {*}$key] || $slack < [dict get $worst {*}$key]} {
      dict set worst {*}$key $slack
    }
  }
  return $worst
}

set slacks {}
foreach port $ports {
  set from {}
  set to {}
  foreach tile $tile_names {
    if {$port in $read_ports} {
      lappend to {*}$read_ends($tile,$port)
    } elseif {![info exists sources($tile,$port)]} {
      fail "no register of the $port port reaches the slice of $tile"
    } else {
      lappend from {*}$sources($tile,$port)
      lappend to {*}[dict get $write_ends $tile]
    }
  }
  set worst [worst_by_tile $to {*}[expr {[llength $from] ? [list -from $from] : {}}]]
  foreach side {max min} {
    foreach tile $tile_names {
      if {![dict exists $worst $side $tile]} {
        fail "no timed $side path on the $port port of $tile"
      }
      dict set slacks $side $tile $port [dict get $worst $side $tile]
    }
  }
}

# report
set failures 0
foreach {side heading} {max "Setup slack (ps)" min "Hold slack (ps)"} {
  puts $out "$heading of each port, with the slice's cell area"
  set header [format "%-20s" tile]
  foreach port $ports {
    append header [format " %8s" $port]
  }
  append header [format " %9s" "area um2"]
  puts $out $header
  foreach tile $tile_names {
    set line [format "%-20s" $tile]
    foreach port $ports {
      set slack [dict get $slacks $side $tile $port]
      if {$slack <= 0} {
        incr failures
      }
      append line [format " %8.1f" [expr {$slack * 1e12}]]
    }
    append line [format " %9.2f" [dict get $area $tile]]
    puts $out $line
  }
  puts $out ""
}
puts $out "Area is the sum of the Liberty areas of the cells named u_regfile/* in the tile. Clock tree"
puts $out "buffers that the tree builder adds under the byte gates are named outside it and not counted."
close $out

puts "regfile_table: [llength $tile_names] tiles, [llength $ports] ports at $corner, report in $::env(REPORT)"
if {$failures} {
  fail "$failures port slacks at $corner are not positive"
}
