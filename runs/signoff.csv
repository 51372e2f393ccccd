name,figure,value
ntd,bench_lane_cycles_per_texel,20
ntd,cell_area_um2,11831.5
ntd,core_area_um2,41493.5
ntd,die_area_um2,42939.8
ntd,excepted_endpoints,17147
ntd,exceptions,19
ntd,hold_slack_ns,0.006703
ntd,max_delays_ns,0.68
ntd,period_ns,0.68
ntd,power_mw,48.8028
ntd,setup_slack_ns,0.014095
ntd,synth_cells,60182
ntd,timed_endpoints,81461
ntd,wire_length_um,533569
