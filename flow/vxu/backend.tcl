# clock tree
set clock_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 60
# wire model for balancing the designed structure, resistance in kohm/um and capacitance in fF/um
set clock_balance_rc {0.0196 0.11}
# the designed runs at double spacing
set clock_structure_ndr 1
set hold_margin_ps 10
set hold_buffer BUFx2_ASAP7_75t_L
# The inputs from the unit's pins count from a mean arrival near 870 ps at SS, so the 5% derates
# of both clock paths ask about 90 ps of them, which took 8,290 buffers of BUFx2. The kit's delay
# cells give twice the delay for 1.4 times the area.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set scan_hold_buffer HB4xp67_ASAP7_75t_L
# A flat run on the clock-tree database, where the top had repaired hold to 10 ps on the tiles'
# views, missed by up to 44.4 ps at SS on paths from the tiles' gather outputs. With 60 ps there
# those paths kept 54.7 ps, but paths into the tiles at 20 ps missed by up to 42.8 ps at FF, since
# the tile's registers are clocked later than its view's insertion. Margins for paths from and to
# a tile, in that order. Both were read against views written without the tile's wires; the ECO
# stages time hold from the tiles on the tiles' early views (eco_settings.tcl).
set tile_hold_margins_ps {60 65}
set tile_hold_buffer HB4xp67_ASAP7_75t_L
set hold_setup_reserve_ps 25

# routing
# On the 6:1 die the clock nets keep to M4 and up, as the tree's estimate assumes. On M2 and M3 a
# global-routing trial read 44 ps more setup loss at the same overflow (none).
set clock_min_layer M4
# The tree's double spacing was dropped when the centre column overflowed on the old die; the
# designed runs keep theirs (clock_structure_ndr).
set clock_ndr 0
# With the bands at 6:1 and the delay cells for hold, a global-routing trial on the clock-tree
# database left no overflow at the tile's adjustments, which keep most wire off M2.
set route_adjustments {M2 0.5 M3 0.4 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set route_setup_margin_ps 10
set route_hold_by_pins 1
# room for one HB4 (56 ps at SS) on the setup side
set route_hold_setup_reserve_ps 70
set route_iterations 64
