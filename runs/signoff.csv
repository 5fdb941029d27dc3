name,figure,value
palette_pkt,bench_cycles,5619
palette_pkt,bench_downstream_gbps,8.767
palette_pkt,bench_replay_window,16
palette_pkt,bench_video_latency_cycles,8
palette_pkt,cell_area_um2,801976
palette_pkt,core_area_um2,3.82254e+06
palette_pkt,die_area_um2,3.89205e+06
palette_pkt,die_aspect_ratio,2
palette_pkt,excepted_endpoints,11728
palette_pkt,exceptions,15
palette_pkt,hold_slack_ns,0.049989
palette_pkt,max_delays_ns,7.3
palette_pkt,period_ns,7.3
palette_pkt,power_mw,56.2969
palette_pkt,setup_slack_ns,0.254783
palette_pkt,synth_cells,36779
palette_pkt,timed_endpoints,49466
palette_pkt,wire_length_um,3.16653e+06
palette_pkt_eco,bench_cycles,5619
palette_pkt_eco,bench_downstream_gbps,8.767
palette_pkt_eco,bench_replay_window,16
palette_pkt_eco,bench_video_latency_cycles,8
palette_pkt_eco,cell_area_um2,808615
palette_pkt_eco,core_area_um2,3.82254e+06
palette_pkt_eco,die_area_um2,3.89205e+06
palette_pkt_eco,die_aspect_ratio,2
palette_pkt_eco,excepted_endpoints,11728
palette_pkt_eco,exceptions,15
palette_pkt_eco,hold_slack_ns,0.046082
palette_pkt_eco,max_delays_ns,7.3
palette_pkt_eco,period_ns,7.3
palette_pkt_eco,power_mw,56.4723
palette_pkt_eco,setup_slack_ns,0.289881
palette_pkt_eco,synth_cells,36779
palette_pkt_eco,timed_endpoints,49466
palette_pkt_eco,wire_length_um,3.1565e+06
