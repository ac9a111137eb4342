name,figure,value
trk_lane,bench_frame_cycles,12579
trk_lane,bench_mbist_end_ns,267737
trk_lane,bench_mbist_start_ns,216361
trk_lane,cell_area_um2,386928
trk_lane,core_area_um2,1.92054e+06
trk_lane,die_area_um2,1.92054e+06
trk_lane,excepted_endpoints,0
trk_lane,exceptions,6
trk_lane,hold_slack_ns,0.069617
trk_lane,period_ns,8.5
trk_lane,power_mw,43.2778
trk_lane,setup_slack_ns,0.461023
trk_lane,synth_cells,19121
trk_lane,timed_endpoints,26464
trk_lane,wire_length_um,1.73477e+06
trk_lane_133,bench_frame_cycles,12579
trk_lane_133,bench_mbist_end_ns,237237
trk_lane_133,bench_mbist_start_ns,191061
trk_lane_133,cell_area_um2,400939
trk_lane_133,core_area_um2,1.92054e+06
trk_lane_133,die_area_um2,1.92054e+06
trk_lane_133,excepted_endpoints,0
trk_lane_133,exceptions,6
trk_lane_133,hold_slack_ns,0.107856
trk_lane_133,period_ns,7.5
trk_lane_133,power_mw,49.367
trk_lane_133,setup_slack_ns,0.414683
trk_lane_133,synth_cells,19571
trk_lane_133,timed_endpoints,26616
trk_lane_133,wire_length_um,2.00305e+06
trk_lane_observe,bench_frame_cycles,12579
trk_lane_observe,bench_mbist_end_ns,267737
trk_lane_observe,bench_mbist_start_ns,216361
trk_lane_observe,cell_area_um2,393494
trk_lane_observe,core_area_um2,1.92054e+06
trk_lane_observe,die_area_um2,1.92054e+06
trk_lane_observe,excepted_endpoints,0
trk_lane_observe,exceptions,6
trk_lane_observe,hold_slack_ns,0.082098
trk_lane_observe,period_ns,8.5
trk_lane_observe,power_mw,43.4956
trk_lane_observe,setup_slack_ns,0.46106
trk_lane_observe,synth_cells,19587
trk_lane_observe,timed_endpoints,26616
trk_lane_observe,wire_length_um,1.75127e+06
trk_top,bench_frame_cycles,12579
trk_top,bench_mbist_end_ns,267737
trk_top,bench_mbist_start_ns,216361
trk_top,cell_area_um2,153680
trk_top,core_area_um2,4.6631e+06
trk_top,die_area_um2,1.25588e+07
trk_top,excepted_endpoints,2788
trk_top,exceptions,25
trk_top,hold_slack_ns,0.074539
trk_top,max_delays_ns,8.5
trk_top,period_ns,8.5
trk_top,power_mw,179.969
trk_top,setup_slack_ns,0.657554
trk_top,synth_cells,5661
trk_top,timed_endpoints,18667
trk_top,wire_length_um,1.12394e+06
trk_top_133,bench_frame_cycles,12579
trk_top_133,bench_mbist_end_ns,237237
trk_top_133,bench_mbist_start_ns,191061
trk_top_133,cell_area_um2,153750
trk_top_133,core_area_um2,4.6631e+06
trk_top_133,die_area_um2,1.25588e+07
trk_top_133,excepted_endpoints,2788
trk_top_133,exceptions,25
trk_top_133,hold_slack_ns,0.063265
trk_top_133,max_delays_ns,7.5
trk_top_133,period_ns,7.5
trk_top_133,power_mw,205.295
trk_top_133,setup_slack_ns,0.117938
trk_top_133,synth_cells,5653
trk_top_133,timed_endpoints,18667
trk_top_133,wire_length_um,1.13315e+06
trk_top_observe,bench_frame_cycles,12579
trk_top_observe,bench_mbist_end_ns,267737
trk_top_observe,bench_mbist_start_ns,216361
trk_top_observe,cell_area_um2,153680
trk_top_observe,core_area_um2,4.6631e+06
trk_top_observe,die_area_um2,1.25588e+07
trk_top_observe,excepted_endpoints,2788
trk_top_observe,exceptions,25
trk_top_observe,hold_slack_ns,0.074539
trk_top_observe,max_delays_ns,8.5
trk_top_observe,period_ns,8.5
trk_top_observe,power_mw,180.84
trk_top_observe,setup_slack_ns,0.657554
trk_top_observe,synth_cells,5661
trk_top_observe,timed_endpoints,18667
trk_top_observe,wire_length_um,1.12394e+06
