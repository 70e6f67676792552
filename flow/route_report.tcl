source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/stage_report.tcl

read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl

# timing with extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
report_stage "detailed route"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/route_hold.rpt
report_checks -path_delay min -group_path_count 500 -format end -slack_max 0 > $reports/route_hold_endpoints.rpt
report_checks -path_delay max -group_path_count 500 -format end -slack_max 0 > $reports/route_setup_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_drv.rpt
report_clock_skew -digits 1 > $reports/route_skew.rpt
