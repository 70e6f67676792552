# clock tree
set clock_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set hold_margin_ps 25
set hold_buffer BUFx2_ASAP7_75t_L
set hold_setup_reserve_ps 25

# routing
set clock_min_layer M4
# M2 and M3 carry most of the wire and most of the router's markers, so longer wires are
# pushed up to the emptier M4 to M6
set route_adjustments {M2 0.5 M3 0.4 M4 0.15 M5 0.15 M6 0.15}
set route_setup_margin_ps 10
set route_iterations 64

# eco on the routed database
set eco_hold_margin_ps 5
# repair_design on the extracted wires aims this many percent under the slew and capacitance
# limits, for the change that the ECO's rerouting makes to the wires
set eco_slew_margin 15
set eco_cap_margin 10
