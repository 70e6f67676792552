# clock tree
set clock_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 60
set hold_margin_ps 10
set hold_buffer BUFx2_ASAP7_75t_L
# The inputs from the unit's pins count from a mean arrival near 870 ps at SS, so the 5% derates
# of both clock paths ask about 90 ps of them, which took 8,290 buffers of BUFx2. The kit's delay
# cells give twice the delay for 1.4 times the area.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set scan_hold_buffer HB4xp67_ASAP7_75t_L
# A flat run on the clock-tree database missed hold by up to 44.4 ps at SS on paths from the
# tiles' gather outputs that the top, timing the view, had repaired to its 10 ps margin.
set tile_output_hold_margin_ps 60
set tile_output_hold_buffer HB4xp67_ASAP7_75t_L
set hold_setup_reserve_ps 25

# routing
# Overflow round the centre column fell from 961 to 282 after five global-routing iterations
# once clock nets could use M2 and M3 and lost the tree's double spacing.
set clock_min_layer M2
set clock_ndr 0
# With the bands at 6:1 and the delay cells for hold, a global-routing trial on the clock-tree
# database left no overflow at the tile's adjustments, which keep most wire off M2.
set route_adjustments {M2 0.5 M3 0.4 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set route_setup_margin_ps 10
set route_hold_by_pins 1
set route_iterations 64

# eco on the routed database
set eco_hold_margin_ps 5
