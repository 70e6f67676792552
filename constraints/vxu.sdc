set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
if {$mode ni {flow func shift}} {
    error "vxu.sdc: no constraints for mode $mode"
}

# core clock
set clk_period [expr {$mode eq "shift" ? 10000 : 1176}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
set fclk_period [expr {$mode eq "shift" ? 10000 : 2500}]
create_clock -name fclk -period $fclk_period [get_ports fclk]
set_clock_uncertainty -setup 75 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test mode
# scan_en opens every clock gate and scan_mode bypasses both reset synchronizers. Placement holds
# both at 0 as in func, because scan_en runs the length of the strip into 129 gate enables in every
# tile. From the clock tree on, the flow leaves scan_en free, so that hold repair sees the shift
# paths too.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$mode eq "func" || ($mode eq "flow" && !$tree_built)} {
    set_case_analysis 0 [get_ports scan_en]
}
# a session that read these constraints before the tree keeps the earlier value
# scan_en is static in both signed-off modes, so its own paths are left out of the flow. Timed,
# they would run from clk into the fclk registers' scan enables and draw setup repair there.
if {$mode eq "flow" && $tree_built} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}
# scan_mode is left free in the flow from the tree on as well: held at 0 it was a constant net,
# which repair left unbuffered, and the routed top read 1.07 ns of slew on its run from the west
# pin to the reset muxes in the centre column. Its own paths are static in both modes. Free, it
# also lets the flow repair the reset pins' paths through the bypass, which shift times.
if {$mode eq "func" || ($mode eq "flow" && !$tree_built)} {
    set_case_analysis 0 [get_ports scan_mode]
}
if {$mode eq "flow" && $tree_built} {
    unset_case_analysis [get_ports scan_mode]
    set_false_path -from [get_ports scan_mode]
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# scan paths in func
# With scan_en at 0 every scan flop takes D, but the timer still checks its scan input, whose
# Liberty condition is the scan enable, and the tiles' views keep their scan inputs. The scan
# inputs, the tiles' scan pins and the lockup latches are timed in shift instead. The lockup
# latches exist only once the chains are stitched, and before that no scan input carries a path.
# Proof that these paths carry no function in func: func holds scan_en at 0, and the sign-off's
# equivalence check proves the final netlist equal to the synthesised one, which has no scan path,
# with scan_en and scan_mode at 0 (and each tile's own check does so inside the tile).
set scan_lockups [get_pins -quiet -hierarchical scan_lockup_*/D]
if {$mode eq "func" && [llength $scan_lockups] > 0} {
    set_false_path -to [concat [get_pins -hierarchical */SI] $scan_lockups [get_pins */scan_in*]]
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
set fabric [at_mean_arrival fclk]

# clk: issue channel, north edge
set issue [get_ports {iss_valid iss_op* iss_scalar_*}]
set_input_delay {*}$core -max 470 $issue
set_input_delay {*}$core -min 0 $issue
set_output_delay {*}$core -max 530 [get_ports iss_ready]
set_output_delay {*}$core -min 0 [get_ports iss_ready]

# clk: status, north edge
set_output_delay {*}$core -max 530 [get_ports sts_*]
set_output_delay {*}$core -min 0 [get_ports sts_*]

# clk: load return, south edge
set_input_delay {*}$core -max 590 [get_ports ld_*]
set_input_delay {*}$core -min 0 [get_ports ld_*]

# clk: store data, south edge
set_output_delay {*}$core -max 470 [get_ports st_*]
set_output_delay {*}$core -min 0 [get_ports st_*]

# clk: scan, west edge
# In shift the tester takes 2 ns of the 10 ns cycle at each scan pin. In the flow the pins keep no
# outside delay, because the chains run the length of the strip. The last chain is on fclk.
set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set scan_pin_delay [expr {$mode eq "shift" ? 2000 : 0}]
foreach {command pins} [list set_input_delay [get_ports {scan_en scan_mode}] set_input_delay $core_scan_in \
    set_output_delay $core_scan_out] {
    $command {*}$core -max $scan_pin_delay $pins
    $command {*}$core -min 0 $pins
}

# fclk: ahb-lite, west edge
set ahb_in [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set ahb_out [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$fabric -max 1000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# fclk: scan, west edge
set_input_delay {*}$fabric -max $scan_pin_delay [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric -max $scan_pin_delay [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric -min 0 [get_ports "scan_out\[$fabric_chain\]"]

# scan outputs in func
# A scan output carries the last flop of its chain, whose value means nothing while scan_en is 0.
# Before the chains are stitched the outputs are tied low.
if {$mode eq "func" && [llength $scan_lockups] > 0} {
    set_false_path -to [get_ports scan_out*]
}

# reset pins
# Both resets are asserted asynchronously into the clears of their synchronizers, and in test also
# reach the reset nets through the scan_mode bypass. Each is bound to one core period, with no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports frst_n]
set_false_path -hold -from [get_ports frst_n]

# core-register handshake
# Request and acknowledge each enter a two-stage synchronizer. The bound keeps their settling within
# one core period, and hold is not checked because each changes once a handshake.
set request_sync [get_pins u_handshake.u_request_sync.stage*/D]
# request into clk: settling within one core period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fclk] -to $request_sync
# request into clk: no hold check, as it changes once a handshake
set_false_path -hold -from [get_clocks fclk] -to $request_sync
set acknowledge_sync [get_pins u_handshake.u_acknowledge_sync.stage*/D]
# acknowledge into fclk: settling within one core period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
# acknowledge into fclk: no hold check, as it changes once a handshake
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# The held request is stable from before the request rises until after the acknowledge, and clk uses
# it no earlier than one core period after the request's first synchronizer stage.
set held [get_cells u_handshake.held_*]
set_max_delay 1176 -ignore_clock_latency -from $held -to [get_clocks clk]
set_false_path -hold -from $held -to [get_clocks clk]

# Read data and the flag that the access was not performed are loaded at the edge at which the core
# first sees the request, together with the rise of the acknowledge, and then stay until the next
# request, since neither the acknowledge nor the request synchronizer is reset by the core reset. fclk
# loads them two edges after the acknowledge reaches its first synchronizer stage, and the request
# falls only after that.
set read_data [get_cells u_handshake.result*]
set_max_delay 1176 -ignore_clock_latency -from $read_data -to [get_clocks fclk]
set_false_path -hold -from $read_data -to [get_clocks fclk]
