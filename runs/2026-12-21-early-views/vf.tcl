# Analysis script of the early-views record: slack at each tile pin, on the tiles' views (VIEW=1,
# EARLY=1 adds the early views for min) or flat (VIEW=0, the sign-off netlist and parasitics of
# the first NTILES tiles), on the top's clock-tree netlist (wv.tcl) without top wires.
set corner $::env(CORNER)
set view $::env(VIEW)
sta::set_thread_count 2
source flow/kit.tcl
sta::suppress_msg_id 1212
sta::suppress_msg_id 1010
foreach lib [kit_libs $corner [list $base_flavor $fast_flavor]] { read_liberty $lib }
if {$view} {
  read_liberty build/vxu_lane/views/vxu_lane_[string tolower $corner].lib
  if {[info exists ::env(EARLY)]} {
    read_liberty -min build/vxu_lane/views/vxu_lane_[string tolower $corner]_early.lib
  }
} else {
  read_verilog build/signoff/vxu_lane/layout/final.v
}
read_verilog build/lead/vf/cts_top.v
link_design vxu
set tiles [lrange [lsort -dictionary [lmap t [get_cells -filter "ref_name == vxu_lane" *] {get_full_name $t}]] 0 [expr {$::env(NTILES)-1}]]
if {!$view} {
  foreach t $tiles { read_spef -path $t build/signoff/vxu_lane/parasitics/$corner.spef }
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/vxu.sdc
set_propagated_clock [all_clocks]
set out [open build/lead/vf/pins_${corner}_$view$::env(TAG).txt w]
foreach t $tiles {
  foreach pin [get_pins $t/*] {
    set name [get_full_name $pin]
    if {[string match */clk $name] || [string match *VDD* $name] || [string match *VSS* $name]} continue
    foreach side {min max} {
      set p [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
      set s [expr {[llength $p] ? [format %.1f [expr {[[lindex $p 0] slack]*1e12}]] : "none"}]
      lappend r $s
    }
    puts $out "$name [get_property $pin direction] $r"
    unset r
  }
}

close $out
# clock arrival at tile pins
set out [open build/lead/vf/clk_${corner}_$view.txt w]
foreach t $tiles {
  set p [get_pins $t/clk]
  puts $out "$t [get_property $p clocks]"
}
close $out
