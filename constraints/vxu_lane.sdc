set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
if {$mode ni {flow func shift}} {
    error "vxu_lane.sdc: no constraints for mode $mode"
}

# core clock
set clk_period [expr {$mode eq "shift" ? 10000 : 1176}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test mode
# scan_en also opens every clock gate. The flow leaves it free, so that shift paths get hold repair.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# scan paths in func
# With scan_en at 0 every scan flop takes D, but the timer still checks the scan input, whose
# Liberty condition is the scan enable. Scan inputs are timed in shift instead. Until the chains
# are stitched every scan input is tied low and carries no path.
set scan_inputs [get_pins -quiet -hierarchical */SI]
set stitched 0
if {[llength $scan_inputs] > 0} {
    set scan_driver [get_pins -quiet -of_objects [get_nets -of_objects [lindex $scan_inputs 0]] \
        -filter "direction==output"]
    set stitched [expr {![string match TIELO* [get_property [get_cells -of_objects $scan_driver] ref_name]]}]
}
if {$mode eq "func" && $stitched} {
    set_false_path -to $scan_inputs
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# port drivers and loads
# VXU_VIEWS leaves the drivers out of the timing views, because write_timing_model adds a port's
# driver into every arc from it.
if {![info exists ::env(VXU_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# north edge, launched by top registers
# A top register's clock-to-output and the top's port buffer give each of these inputs at least
# 30 ps after the top's clock edge. The top checks these pins' hold against the tile's timing view,
# and the flat timing script checks them across both levels.
set top_register_min 30
set north_in [get_ports {core_rst_n lane_en op_* mask_* ldw_*}]
set_input_delay {*}$core -max [expr {1176 - 35 - 150}] $north_in
set_input_delay {*}$core -min $top_register_min $north_in

# north edge, captured by top registers
set_output_delay {*}$core -max [expr {1176 - 35 - 200}] [get_ports cmp_bits*]
set_output_delay {*}$core -min 0 [get_ports cmp_bits*]

# south edge, network and fault flags
# The gather bus is launched in the tile like the compare bits, so it keeps 200 ps in the tile for
# the lane-enable gating of its 32 outputs and leaves 650 ps for the run to the centre column.
set_input_delay {*}$core -max [expr {1176 - 35 - 150}] [get_ports scat_*]
set_input_delay {*}$core -min $top_register_min [get_ports scat_*]
set_output_delay {*}$core -max [expr {1176 - 35 - 200}] [get_ports gather_data*]
set_output_delay {*}$core -min 0 [get_ports gather_data*]
set_output_delay {*}$core -max [expr {1176 - 35 - 200}] [get_ports fault_bits*]
set_output_delay {*}$core -min 0 [get_ports fault_bits*]

# south edge, load return from the unit's pins
# The unit's budget is counted from the top's mean clock arrival. The tile adds 40 ps for the port
# buffer and band wire, and 130 ps for skew and variation between its registers and that mean.
set_input_delay {*}$core -max [expr {590 + 40 + 130}] [get_ports ld_*]
set_input_delay {*}$core -min 0 [get_ports ld_*]

# south edge, store data to the unit's pins
set_output_delay {*}$core -max [expr {470 + 40 + 130}] [get_ports st_*]
set_output_delay {*}$core -min 0 [get_ports st_*]

# west edge, scan
# scan_en is timed only in the flow. The top fans it out along the whole strip, so the tile keeps
# about half the cycle for its own tree.
set_input_delay {*}$core -max 600 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max [expr {1176 - 35 - 150}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {1176 - 35 - 200}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
