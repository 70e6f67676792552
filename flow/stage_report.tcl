set summary_file $reports/[file rootname [file tail [info script]]]_summary.rpt
file delete $summary_file

proc report_stage {label} {
  global summary_file
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set line [format "%s: wns %.1f ps, tns %.1f ps, hold %.1f ps, cells %d, area %.1f um2" $label $wns $tns $hold \
    [sta::network_leaf_instance_count] [expr {[rsz::design_area] * 1e12}]]
  puts "stage $line"
  set file [open $summary_file a]
  puts $file $line
  close $file
}
