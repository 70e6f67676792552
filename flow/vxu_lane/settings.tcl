set design vxu_lane

# synthesis
set keep_modules {vxu_lane_regfile vxu_lane_enable}
set blackbox_modules {}

# floorplan
set tile_rows 392
set core_utilization 0.52
set width_step 0.432
set core_margin_x 1.08
set core_margin_y 0.54
set floorplan_parts {pins anchors}
set lane_flop_north_height 0.85
set lane_flop_south_height 0.08
set tap_halo_x 2
set tap_halo_y 2
set min_layer M1
set max_layer M6
set pin_layer_vertical M5
set pin_layer_horizontal M4

# placement
set register_slice u_regfile
set place_density 0.62
set place_routability 1
set setup_margin_ps 40
set setup_bar_ps -59
set congestion_iterations 50
set image_width 240
