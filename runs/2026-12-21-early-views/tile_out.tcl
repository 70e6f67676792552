# Analysis script of the early-views record: earliest and latest arrival at each tile output,
# tile alone, with the constraints and parasitics of its views (VXU_VIEWS).
set corner $::env(CORNER)
sta::set_thread_count 1
source flow/kit.tcl
sta::suppress_msg_id 1212
foreach lib [kit_libs $corner [list $base_flavor $fast_flavor]] { read_liberty $lib }
read_verilog build/signoff/vxu_lane/layout/final.v
link_design vxu_lane
read_spef build/signoff/vxu_lane/parasitics/$corner.spef
set ::env(VXU_VIEWS) 1
set ::clock_tree_built 1
read_sdc constraints/vxu_lane.sdc
set_propagated_clock [all_clocks]
set_output_delay 0 -clock clk [all_outputs]
set out [open build/lead/vf/tile_out_$corner.txt w]
foreach port [get_ports -filter "direction == output"] {
  set r {}
  foreach side {min max} {
    set p [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    if {[llength $p]} {
      set path [lindex $p 0]
      lappend r [format %.1f [expr {[$path data_arrival_time]*1e12}]] [get_full_name [lindex [[$path path] pins] 0]]
    } else { lappend r none none }
  }
  puts $out "[get_full_name $port] $r"
}
close $out
