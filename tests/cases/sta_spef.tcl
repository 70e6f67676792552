# Writes a SPEF for one level of the small flat-timing case: a 1 fF node on every pin of each net,
# joined to the driver by 10 ohm. CASE_DROP names a net to leave out. Instance names are escaped as
# OpenROAD escapes them, and net and port names are taken as bus bits.

source flow/kit.tcl
sta::suppress_msg_id 1212
foreach lib [kit_libs SS $base_flavor] {
  read_liberty $lib
}
foreach netlist $::env(CASE_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CASE_TOP)
set drop [expr {[info exists ::env(CASE_DROP)] ? $::env(CASE_DROP) : ""}]

proc spef_name {name} {
  string map {[ \\[ ] \\] $ \\$} $name
}

set out [open $::env(CASE_SPEF) w]
puts $out {*SPEF "ieee 1481-1999"}
puts $out "*DESIGN \"$::env(CASE_TOP)\""
puts $out {*DATE "0"}
puts $out {*VENDOR "none"}
puts $out {*PROGRAM "sta_spef.tcl"}
puts $out {*VERSION "1.0"}
puts $out {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"}
puts $out {*DIVIDER /}
puts $out {*DELIMITER :}
puts $out {*BUS_DELIMITER []}
puts $out {*T_UNIT 1 PS}
puts $out {*C_UNIT 1 FF}
puts $out {*R_UNIT 1 KOHM}
puts $out {*L_UNIT 1 HENRY}
puts $out ""

foreach net [get_nets *] {
  set name [get_full_name $net]
  if {$name eq $drop} {
    continue
  }
  set driver ""
  set loads {}
  foreach port [get_ports -quiet -of_objects $net] {
    set node [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set driver [list $node "*P $node I"]
    } else {
      lappend loads [list $node "*P $node O"]
    }
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    set port [string range [get_full_name $pin] [string length $instance/] end]
    set node [spef_name $instance]:$port
    if {[get_property $pin direction] eq "output"} {
      set driver [list $node "*I $node O"]
    } else {
      lappend loads [list $node "*I $node I"]
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  set nodes [concat [list $driver] $loads]
  puts $out "*D_NET $name [llength $nodes]"
  puts $out "*CONN"
  foreach node $nodes {
    puts $out [lindex $node 1]
  }
  puts $out "*CAP"
  set index 0
  foreach node $nodes {
    puts $out "[incr index] [lindex $node 0] 1"
  }
  puts $out "*RES"
  set index 0
  foreach node $loads {
    puts $out "[incr index] [lindex $driver 0] [lindex $node 0] 0.01"
  }
  puts $out "*END"
  puts $out ""
}
close $out
