source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/stage_report.tcl

read_db $build/place.odb
read_sdc $::env(SDC)
source $kit_dir/setRC.tcl
set_dont_use $dont_use_cells

# clock wires on M5, whose resistance is a third of the platform's default estimate
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# clock tree
set level_dir $::env(FLOW_DIR)/$design
if {[file exists $level_dir/clock.tcl]} {
  source $level_dir/clock.tcl
} else {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_min_period > $reports/cts_min_period.rpt
report_stage "clock tree"

# port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage "constraints after the tree"

# repair on the legal placement, setup first
# The second reading of the constraints can free nets that were constant before, such as scan_en.
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_utilization 80
source $::env(FLOW_DIR)/hold_fix.tcl
repair_hold_rounds $hold_margin_ps 4
if {[info exists tile_hold_margins_ps]} {
  buffer_tile_paths {*}$tile_hold_margins_ps 3 $tile_hold_buffer $hold_setup_reserve_ps tile_hold
}
detailed_placement
estimate_parasitics -placement
buffer_hold_endpoints $hold_margin_ps 4 $hold_buffer $hold_setup_reserve_ps
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage "timing repair"

write_stage_db $build/cts.odb

# timing at each loaded corner
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_hold.rpt
report_worst_slack -min > $reports/cts_hold_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
report_design_area
