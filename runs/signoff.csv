name,figure,value
sfm_lane,bench_record_interval_cycles,7
sfm_lane,cell_area_um2,6470.57
sfm_lane,core_area_um2,13492.9
sfm_lane,die_area_um2,14002.4
sfm_lane,excepted_endpoints,0
sfm_lane,exceptions,1
sfm_lane,hold_slack_ns,0.003527
sfm_lane,period_ns,0.943
sfm_lane,power_mw,46.9933
sfm_lane,setup_slack_ns,0.007216
sfm_lane,synth_cells,36927
sfm_lane,timed_endpoints,31138
sfm_lane,wire_length_um,241300
