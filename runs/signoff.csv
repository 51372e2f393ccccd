name,figure,value
ntd,bench_lane_cycles_per_texel,20
ntd,cell_area_um2,11811.9
ntd,core_area_um2,41493.5
ntd,die_area_um2,42939.8
ntd,excepted_endpoints,1176
ntd,exceptions,16
ntd,hold_slack_ns,0.011355
ntd,max_delays_ns,0.68
ntd,period_ns,0.68
ntd,power_mw,48.6927
ntd,setup_slack_ns,0.015124
ntd,synth_cells,60182
ntd,timed_endpoints,65458
ntd,wire_length_um,517061
