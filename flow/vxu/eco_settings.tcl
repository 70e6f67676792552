# Settings of the ECO stages on the routed top (eco.tcl, eco_fix.tcl), kept apart from backend.tcl
# so that a change here restarts the flow at the ECO and not at the clock tree.
# Hold from the tiles is timed on their early views (views_early.tcl, early_views.tcl): on the
# rebuilt tile's late views alone, flat timing of the clock-tree netlist read up to 101.7 ps less
# hold than the views on the outputs that the lane-enable flop forces to zero at SS (65.4 ps at FF),
# and with the early views within 3.6 ps.

# eco on the routed database
# The ECO times its repairs before the rerouting with the changed nets estimated, each a few ps
# from what extraction gives on the designed clock structure (eco_procs.tcl), and every wire is
# laid again after them.
set eco_hold_margin_ps 10
# repair_design on the extracted wires aims this many percent under the slew and capacitance
# limits, for the change that the ECO's rerouting makes to the wires
set eco_slew_margin 15
set eco_cap_margin 10
# The eco_fix stage's incremental detailed routing stopped on pass 15's first ECO in its third
# iteration with DRT-1231 (a flop's scan enable without an access point) after 70 min, with 363 new
# cells placed hard against their locked neighbours; its first iteration took 40 min over the whole
# die. After the second ECO and the threshold swaps, 1 hold endpoint and 3 slew nets were left,
# which take a few cells, each kept a site clear of its neighbours.
set eco_fix_routing 1
set eco_fix_cell_padding 1
# The wires that the stage keeps do not move, so its hold cells need only cover the new nets' own
# change from estimate to extraction.
set eco_fix_hold_margin_ps 3
set eco_fix_slew_buffer BUFx6f_ASAP7_75t_L
# The stage trims the clock to this window below the latest flat arrival at SS (eco_clock.tcl),
# 10 ps inside the plan's 100 ps of skew.
set eco_fix_clock_window_ps 90
# Paths into the tiles keep this much hold slack on the tiles' views. Pass 15's flat check at FF
# read 62.9 and 63.9 ps less than its views, which had been written without the tile's wires. On the
# rebuilt tile's views, flat timing of the clock-tree netlist (tiles 0 and 1, top wires left out)
# read at most 28.9 ps less hold than the views on an input from a top register (op_mac_local at
# SS; the others within 15.2 ps at SS and 12.0 ps at FF).
# The ECO buffers them to this margin before its rerouting, and eco_fix again on the new wires.
set eco_tile_hold_margin_ps 35
set eco_fix_tile_hold_margin_ps $eco_tile_hold_margin_ps
# The stage's threshold swaps keep the worst setup slack to this floor, or to the
# ECO's own worst if that is lower.
set eco_fix_setup_floor_ps 10
# clock sinks over the sign-off's slew limit on the extracted wires get a buffer near them
set eco_clock_slew_ps 60
set eco_clock_buffer BUFx8_ASAP7_75t_L
set eco_clock_span_um 30
# The clock is balanced again on the extracted wires (eco_clock.tcl): at SS every sink within the
# window below the latest flat arrival, in steps of one BUFx4, which took 21.9 to 22.8 ps at SS as
# a delay cell of the routed tree (pass 15, extracted).
set eco_clock_window_ps 75
set eco_clock_step_ps 22
set eco_clock_delay_buffer BUFx4_ASAP7_75t_L
set eco_clock_corner SS
# The tiles' registers are clocked 232.0 to 259.2 ps after the tile's clock pin at SS: the flat
# clock-skew check on pass 15 (both levels' sign-off netlists and parasitics) against the pin
# arrivals of the same routing extracted here. The tile view then gave 165.8 to 201.1 ps as its
# clock tree paths, since it was written without its wires (views.tcl now reads them back: 208.7
# to 243.0 ps on the rebuilt tile); to be measured again on the first top built on such views.
set eco_tile_clock_paths_ps {232.0 259.2}
