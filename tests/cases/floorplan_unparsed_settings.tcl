set design vxu_lane
set core_utilization 0.52
if {[info exists ::env(WIDE)]} { set max_layer M7 }
set min_layer M1
set max_layer M6
