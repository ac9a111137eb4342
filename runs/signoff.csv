name,figure,value
trk_lane,bench_frame_cycles,12579
trk_lane,bench_mbist_end_ns,267737
trk_lane,bench_mbist_start_ns,216361
trk_lane,cell_area_um2,376314
trk_lane,core_area_um2,1.9071e+06
trk_lane,die_area_um2,1.9071e+06
trk_lane,excepted_endpoints,0
trk_lane,exceptions,6
trk_lane,hold_slack_ns,0.054995
trk_lane,period_ns,8.5
trk_lane,power_mw,43.3391
trk_lane,setup_slack_ns,0.669617
trk_lane,synth_cells,18643
trk_lane,timed_endpoints,26192
trk_lane,wire_length_um,1.71564e+06
