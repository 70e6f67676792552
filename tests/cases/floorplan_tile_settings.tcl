set design vxu_lane
set core_utilization 0.52
set min_layer M1
set max_layer M7
