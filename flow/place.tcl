source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/census.tcl

read_db $build/global.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/scan_stitch.tcl
source $kit_dir/setRC.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

# electrical repair, then legal placement
repair_design {*}[expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]
report_stage "repair design"
detailed_placement
estimate_parasitics -placement
report_stage "detailed placement"

# setup repair on the legal placement
# The margin covers the step from placement to global-route parasitics.
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_utilization 80
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage "setup repair"

write_stage_db $build/place.odb

# timing at ss
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_cell_usage -verbose -file $reports/place_cells.rpt
report_design_area
cell_census $reports/place_census.rpt [expr {[info exists register_slice] ? $register_slice : ""}]

# congestion by global routing
set_global_routing_layer_adjustment M2-${max_layer} 0.25
set_routing_layers -signal M2-${max_layer} -clock M2-${max_layer}
global_route -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports/place_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route"
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_grt_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_grt_setup.rpt
