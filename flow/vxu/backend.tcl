# clock tree
set clock_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 60
set hold_margin_ps 10
set hold_buffer BUFx2_ASAP7_75t_L
set hold_setup_reserve_ps 25

# routing
# Overflow round the centre column fell from 961 to 282 after five global-routing iterations
# once clock nets could use M2 and M3 and lost the tree's double spacing.
set clock_min_layer M2
set clock_ndr 0
# The top's placement estimate routed without overflow at 0.25 on every layer. With the tile's
# 0.5 on M2 and 0.4 on M3, global routing still overflowed after 30 extra iterations, and most of
# the overflow that remains at 0.25 is horizontal on M2 and M4 in the north band. At 0.2 on M2 to
# M4, 64 overflows were left round the centre column, so every layer keeps 0.1.
set route_adjustments {M2 0.1 M3 0.1 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set route_setup_margin_ps 10
set route_hold_by_pins 1
set route_iterations 64

# eco on the routed database
set eco_hold_margin_ps 5
