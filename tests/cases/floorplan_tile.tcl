# store pin on the east edge, and a core far emptier than planned
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog tests/cases/floorplan_tile.v
link_design vxu_lane

initialize_floorplan -site asap7sc7p5t -die_area {0 0 10.8 10.8} -core_area {1.08 1.08 9.72 9.72}
source $kit/openRoad/make_tracks.tcl
place_pin -pin_name clk -layer M5 -location {5.4 10.8} -pin_size {0.024 0.2} -force_to_die_boundary
place_pin -pin_name ld_data -layer M5 -location {3.0 0} -pin_size {0.024 0.2} -force_to_die_boundary
place_pin -pin_name st_data -layer M4 -location {10.8 5.4} -pin_size {0.2 0.024} -force_to_die_boundary

set block [ord::get_db_block]
set x 2.16
foreach name {load_reg store_inv} {
  set inst [$block findInst $name]
  $inst setLocation [expr {round($x * 1000)}] 1080
  $inst setPlacementStatus PLACED
  set x [expr {$x + 2.16}]
}
write_db $::env(CASE_ODB)
