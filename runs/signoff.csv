name,figure,value
ntd,bench_lane_cycles_per_texel,20
ntd,cell_area_um2,11962.4
ntd,core_area_um2,41493.5
ntd,die_area_um2,42939.8
ntd,excepted_endpoints,17147
ntd,exceptions,19
ntd,hold_slack_ns,0.007939
ntd,max_delays_ns,0.68
ntd,period_ns,0.68
ntd,power_mw,78.7328
ntd,setup_slack_ns,0.061335
ntd,synth_cells,61961
ntd,timed_endpoints,81461
ntd,wire_length_um,529764
ntd_1g6,bench_lane_cycles_per_texel,20
ntd_1g6,cell_area_um2,11962.4
ntd_1g6,core_area_um2,41493.5
ntd_1g6,die_area_um2,42939.8
ntd_1g6,excepted_endpoints,17147
ntd_1g6,exceptions,19
ntd_1g6,hold_slack_ns,0.007939
ntd_1g6,max_delays_ns,0.625
ntd_1g6,period_ns,0.625
ntd_1g6,power_mw,85.413
ntd_1g6,setup_slack_ns,0.006335
ntd_1g6,synth_cells,61961
ntd_1g6,timed_endpoints,81461
ntd_1g6,wire_length_um,529764
