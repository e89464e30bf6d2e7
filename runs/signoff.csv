name,figure,value
fhr_lane,bench_cycles,48162
fhr_lane,bench_end_to_end_blocks_per_kcycle,1550.1
fhr_lane,bench_line_rate_blocks_per_kcycle,1562.6
fhr_lane,bench_prb_per_kcycle,500
fhr_lane,bench_relay_blocks_per_kcycle,2000
fhr_lane,bench_skew_fcs_errors,0
fhr_lane,bench_skew_fifo_overflows,0
fhr_lane,bench_skew_frames,210
fhr_lane,bench_skew_lane_skew_ps,180703
fhr_lane,bench_skew_port_offset_ppm,100
fhr_lane,cell_area_um2,4183.86
fhr_lane,core_area_um2,8435.35
fhr_lane,die_area_um2,8840.44
fhr_lane,excepted_endpoints,5994
fhr_lane,exceptions,31
fhr_lane,hold_slack_ns,0.0084
fhr_lane,max_delays_ns,1
fhr_lane,period_ns,1
fhr_lane,power_mw,5.09829
fhr_lane,setup_slack_ns,0.168465
fhr_lane,synth_cells,26358
fhr_lane,timed_endpoints,22419
fhr_lane,wire_length_um,138731
