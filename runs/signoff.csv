name,figure,value
palette_pkt,bench_cycles,5619
palette_pkt,bench_downstream_gbps,8.767
palette_pkt,bench_replay_window,16
palette_pkt,bench_video_latency_cycles,8
palette_pkt,cell_area_um2,920817
palette_pkt,core_area_um2,3.82254e+06
palette_pkt,die_area_um2,3.89205e+06
palette_pkt,die_aspect_ratio,2
palette_pkt,excepted_endpoints,11722
palette_pkt,exceptions,15
palette_pkt,hold_slack_ns,-0.008343
palette_pkt,max_delays_ns,7.3
palette_pkt,period_ns,7.3
palette_pkt,power_mw,66.8803
palette_pkt,setup_slack_ns,-0.91292
palette_pkt,synth_cells,36779
palette_pkt,timed_endpoints,49463
palette_pkt,wire_length_um,3.31225e+06
