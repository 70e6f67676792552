source $::env(FLOW_DIR)/session.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {[info exists macro_lefs]} {
  foreach lef $macro_lefs {
    read_lef $lef
  }
}
read_verilog $build/synth.v
link_design $design
read_sdc $::env(SDC)

source $::env(FLOW_DIR)/scan_swap.tcl

# outline
set level_dir $::env(FLOW_DIR)/$design
source $level_dir/outline.tcl
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $kit_dir/openRoad/make_tracks.tcl
# M1 carries cell pins and rails only
set_routing_layers -signal M2-${max_layer} -clock M2-${max_layer}

# pins, macros and placement guides
foreach part $floorplan_parts {
  source $level_dir/$part.tcl
}

# one tie cell per tied pin
foreach {cell port} [list $tie_lo_cell L $tie_hi_cell H] {
  set library [get_name [get_property [get_lib_cells $cell] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# taps and power
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tap_halo_x -halo_width_y $tap_halo_y
source $level_dir/pdn.tcl

report_design_area
write_stage_db $build/floorplan.odb
