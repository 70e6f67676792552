# Analysis script of the early-views record: which register the constraints take as the mean
# clock arrival, view-based (VIEW=1) against flat (VIEW=0, parasitics on the first NTILES tiles).
set corner $::env(CORNER)
set view $::env(VIEW)
sta::set_thread_count 2
source flow/kit.tcl
sta::suppress_msg_id 1212
sta::suppress_msg_id 1010
foreach lib [kit_libs $corner [list $base_flavor $fast_flavor]] { read_liberty $lib }
if {$view} {
  read_liberty build/vxu_lane/views/vxu_lane_[string tolower $corner].lib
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
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "chosen $key"
}
foreach name {{gen_lane[0].u_lane/ld_data[23]} {gen_lane[0].u_lane/st_data[4]}} {
  foreach side {min max} {
    set p [find_timing_paths -through [get_pins $name] -path_delay $side -group_path_count 1]
    puts "$name $side [format %.1f [expr {[[lindex $p 0] slack]*1e12}]]"
  }
}
