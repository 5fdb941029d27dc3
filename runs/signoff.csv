name,figure,value
palette_pkt,bench_cycles,5619
palette_pkt,bench_downstream_gbps,8.767
palette_pkt,bench_replay_window,16
palette_pkt,bench_video_latency_cycles,8
palette_pkt,cell_area_um2,808009
palette_pkt,core_area_um2,3.82254e+06
palette_pkt,die_area_um2,3.89205e+06
palette_pkt,die_aspect_ratio,2
palette_pkt,excepted_endpoints,11730
palette_pkt,exceptions,15
palette_pkt,hold_slack_ns,0.050102
palette_pkt,max_delays_ns,7.3
palette_pkt,period_ns,7.3
palette_pkt,power_mw,58.5906
palette_pkt,setup_slack_ns,0.087069
palette_pkt,synth_cells,36779
palette_pkt,timed_endpoints,49467
palette_pkt,wire_length_um,3.17628e+06
palette_pkt_150,bench_cycles,5862
palette_pkt_150,bench_downstream_gbps,9.61
palette_pkt_150,bench_replay_window,16
palette_pkt_150,bench_video_latency_cycles,8
palette_pkt_150,cell_area_um2,896451
palette_pkt_150,core_area_um2,3.82254e+06
palette_pkt_150,die_area_um2,3.89205e+06
palette_pkt_150,die_aspect_ratio,2
palette_pkt_150,excepted_endpoints,11914
palette_pkt_150,exceptions,15
palette_pkt_150,hold_slack_ns,0.035926
palette_pkt_150,max_delays_ns,6.66
palette_pkt_150,period_ns,6.66
palette_pkt_150,power_mw,72.97
palette_pkt_150,setup_slack_ns,0.213334
palette_pkt_150,synth_cells,38061
palette_pkt_150,timed_endpoints,50581
palette_pkt_150,wire_length_um,3.5887e+06
palette_pkt_eco,bench_cycles,5619
palette_pkt_eco,bench_downstream_gbps,8.767
palette_pkt_eco,bench_replay_window,16
palette_pkt_eco,bench_video_latency_cycles,8
palette_pkt_eco,cell_area_um2,814279
palette_pkt_eco,core_area_um2,3.82254e+06
palette_pkt_eco,die_area_um2,3.89205e+06
palette_pkt_eco,die_aspect_ratio,2
palette_pkt_eco,excepted_endpoints,11730
palette_pkt_eco,exceptions,15
palette_pkt_eco,hold_slack_ns,0.049393
palette_pkt_eco,max_delays_ns,7.3
palette_pkt_eco,period_ns,7.3
palette_pkt_eco,power_mw,58.7188
palette_pkt_eco,setup_slack_ns,0.277945
palette_pkt_eco,synth_cells,36779
palette_pkt_eco,timed_endpoints,49467
palette_pkt_eco,wire_length_um,3.17507e+06
palette_pkt_eco2,bench_cycles,5619
palette_pkt_eco2,bench_downstream_gbps,8.767
palette_pkt_eco2,bench_replay_window,16
palette_pkt_eco2,bench_video_latency_cycles,8
palette_pkt_eco2,cell_area_um2,814263
palette_pkt_eco2,core_area_um2,3.82254e+06
palette_pkt_eco2,die_area_um2,3.89205e+06
palette_pkt_eco2,die_aspect_ratio,2
palette_pkt_eco2,excepted_endpoints,11730
palette_pkt_eco2,exceptions,15
palette_pkt_eco2,hold_slack_ns,0.049393
palette_pkt_eco2,max_delays_ns,7.3
palette_pkt_eco2,period_ns,7.3
palette_pkt_eco2,power_mw,58.72
palette_pkt_eco2,setup_slack_ns,0.163862
palette_pkt_eco2,synth_cells,41307
palette_pkt_eco2,timed_endpoints,49467
palette_pkt_eco2,wire_length_um,3.17509e+06
