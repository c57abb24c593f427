name,figure,value
rodeo_rfc,bench_cycles,93980
rodeo_rfc,bench_tone_rate_pct,100
rodeo_rfc,cell_area_um2,9163.69
rodeo_rfc,core_area_um2,50066.6
rodeo_rfc,die_area_um2,50066.6
rodeo_rfc,excepted_endpoints,1056
rodeo_rfc,exceptions,12
rodeo_rfc,hold_slack_ns,0.009249
rodeo_rfc,max_delays_ns,0.889
rodeo_rfc,period_ns,0.889
rodeo_rfc,power_mw,54.0162
rodeo_rfc,setup_slack_ns,0.032895
rodeo_rfc,synth_cells,50768
rodeo_rfc,timed_endpoints,45828
rodeo_rfc,wire_length_um,478199
