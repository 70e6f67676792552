# mux-d scan flops
# DFFHQN and SDFH are not pin compatible, so each flop is rebuilt under its own name.
# SE takes scan_en and SI a tie-low net until the chains are stitched.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set tie_master [[ord::get_db] findMaster $tie_lo_cell]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set scan_tie [odb::dbNet_create $block scan_si_tie]
set tie [odb::dbInst_create $block $tie_master scan_si_tie_lo]
[$tie findITerm L] connect $scan_tie

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $plain_flop} {
    if {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
      lappend kept "[$inst getName] $master"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $scan_tie
  incr swapped
}
puts "scan swap: $swapped flops to $scan_flop"
foreach line $kept {
  puts "scan swap: kept $line"
}
