name,figure,value
vxu,bench_alu_ops_per_cycle,1
vxu,bench_cycles,2751
vxu,bench_int8_macs_per_cycle,64
vxu,bench_lanes,16
vxu,cell_area_um2,5030.36
vxu,core_area_um2,172595
vxu,die_area_um2,174064
vxu,excepted_endpoints,10043
vxu,exceptions,18
vxu,hold_slack_ns,0.003074
vxu,int8_macs_per_lane_cycle,4
vxu,lanes_between_planned_sizes,0
vxu,max_delays_ns,1.176
vxu,period_ns,1.176
vxu,power_mw,145.22
vxu,setup_slack_ns,0.020019
vxu,synth_cells,23886
vxu,timed_endpoints,20337
vxu,wire_length_um,796967
vxu_lane,bench_alu_ops_per_cycle,1
vxu_lane,bench_cycles,2751
vxu_lane,bench_int8_macs_per_cycle,64
vxu_lane,bench_lanes,16
vxu_lane,cell_area_um2,3340.18
vxu_lane,core_area_um2,5928.58
vxu_lane,die_area_um2,6218.31
vxu_lane,excepted_endpoints,1804
vxu_lane,exceptions,3
vxu_lane,hold_slack_ns,0.006955
vxu_lane,period_ns,1.176
vxu_lane,power_mw,8.59338
vxu_lane,setup_slack_ns,0.005358
vxu_lane,synth_cells,26401
vxu_lane,timed_endpoints,5830
vxu_lane,wire_length_um,155971
