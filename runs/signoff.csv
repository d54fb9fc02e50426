name,figure,value
vse,bench_cycles_per_header,1
vse,bench_cycles_per_result,1
vse,bench_cycles_per_scored_line,8
vse,cell_area_um2,4526.05
vse,core_area_um2,64165.5
vse,die_area_um2,64346.8
vse,excepted_endpoints,514
vse,exceptions,11
vse,hold_slack_ns,0.004538
vse,max_delays_ns,53.4547
vse,period_ns,0.937
vse,power_mw,83.9103
vse,setup_slack_ns,0.014677
vse,synth_cells,15586
vse,timed_endpoints,30850
vse,wire_length_um,314747
vse_b,bench_cycles_per_header,1
vse_b,bench_cycles_per_result,1
vse_b,bench_cycles_per_scored_line,8
vse_b,cell_area_um2,4570.29
vse_b,core_area_um2,64165.5
vse_b,die_area_um2,64346.8
vse_b,excepted_endpoints,514
vse_b,exceptions,11
vse_b,hold_slack_ns,0.005026
vse_b,max_delays_ns,53.4557
vse_b,period_ns,0.937
vse_b,power_mw,83.9622
vse_b,setup_slack_ns,0.021364
vse_b,synth_cells,15586
vse_b,timed_endpoints,30850
vse_b,wire_length_um,315938
vse_lane,bench_cycles_per_header,1
vse_lane,bench_cycles_per_result,1
vse_lane,bench_cycles_per_scored_line,8
vse_lane,cell_area_um2,5093.9
vse_lane,core_area_um2,9898.97
vse_lane,die_area_um2,9939.71
vse_lane,excepted_endpoints,0
vse_lane,exceptions,2
vse_lane,hold_slack_ns,0.003275
vse_lane,period_ns,0.937
vse_lane,power_mw,18.6466
vse_lane,setup_slack_ns,0.009959
vse_lane,synth_cells,30157
vse_lane,timed_endpoints,23410
vse_lane,wire_length_um,171815
vse_lane_b,bench_cycles_per_header,1
vse_lane_b,bench_cycles_per_result,1
vse_lane_b,bench_cycles_per_scored_line,8
vse_lane_b,cell_area_um2,5111.44
vse_lane_b,core_area_um2,9898.97
vse_lane_b,die_area_um2,9939.71
vse_lane_b,excepted_endpoints,0
vse_lane_b,exceptions,2
vse_lane_b,hold_slack_ns,0.005045
vse_lane_b,period_ns,0.937
vse_lane_b,power_mw,18.6579
vse_lane_b,setup_slack_ns,0.029312
vse_lane_b,synth_cells,30157
vse_lane_b,timed_endpoints,23410
vse_lane_b,wire_length_um,171969
vse_merge,bench_cycles_per_header,1
vse_merge,bench_cycles_per_result,1
vse_merge,bench_cycles_per_scored_line,8
vse_merge,cell_area_um2,2945.66
vse_merge,core_area_um2,4635.39
vse_merge,die_area_um2,4724.53
vse_merge,excepted_endpoints,0
vse_merge,exceptions,2
vse_merge,hold_slack_ns,0.004112
vse_merge,period_ns,0.937
vse_merge,power_mw,4.0141
vse_merge,setup_slack_ns,0.011562
vse_merge,synth_cells,17072
vse_merge,timed_endpoints,13854
vse_merge,wire_length_um,91324.5
vse_merge_b,bench_cycles_per_header,1
vse_merge_b,bench_cycles_per_result,1
vse_merge_b,bench_cycles_per_scored_line,8
vse_merge_b,cell_area_um2,2962.55
vse_merge_b,core_area_um2,4635.39
vse_merge_b,die_area_um2,4724.53
vse_merge_b,excepted_endpoints,0
vse_merge_b,exceptions,2
vse_merge_b,hold_slack_ns,0.004207
vse_merge_b,period_ns,0.937
vse_merge_b,power_mw,4.0161
vse_merge_b,setup_slack_ns,0.016458
vse_merge_b,synth_cells,17072
vse_merge_b,timed_endpoints,13854
vse_merge_b,wire_length_um,91419.6
