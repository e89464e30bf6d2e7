name,figure,value
barbuda_fhr,bench_cycles,48162
barbuda_fhr,bench_end_to_end_blocks_per_kcycle,1550.1
barbuda_fhr,bench_line_rate_blocks_per_kcycle,1562.6
barbuda_fhr,bench_marker_round_latency_ps,95403
barbuda_fhr,bench_prb_per_kcycle,500
barbuda_fhr,bench_relay_blocks_per_kcycle,2000
barbuda_fhr,bench_relay_latency_ps,79648
barbuda_fhr,bench_skew_fcs_errors,0
barbuda_fhr,bench_skew_fifo_overflows,0
barbuda_fhr,bench_skew_frames,210
barbuda_fhr,bench_skew_lane_skew_ps,180703
barbuda_fhr,bench_skew_port_offset_ppm,100
barbuda_fhr,cell_area_um2,15350.7
barbuda_fhr,core_area_um2,99451.3
barbuda_fhr,die_area_um2,100847
barbuda_fhr,excepted_endpoints,2267
barbuda_fhr,exceptions,29
barbuda_fhr,hold_slack_ns,0.007095
barbuda_fhr,max_delays_ns,1
barbuda_fhr,period_ns,1
barbuda_fhr,power_mw,172.165
barbuda_fhr,setup_slack_ns,0.005522
barbuda_fhr,synth_cells,97997
barbuda_fhr,timed_endpoints,76198
barbuda_fhr,wire_length_um,1.11966e+06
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
fhr_lane,cell_area_um2,4263.99
fhr_lane,core_area_um2,7396.08
fhr_lane,die_area_um2,7773.18
fhr_lane,excepted_endpoints,5980
fhr_lane,exceptions,31
fhr_lane,hold_slack_ns,0.007635
fhr_lane,max_delays_ns,1
fhr_lane,period_ns,1
fhr_lane,power_mw,5.19417
fhr_lane,setup_slack_ns,0.155832
fhr_lane,synth_cells,26597
fhr_lane,timed_endpoints,22443
fhr_lane,wire_length_um,135175
