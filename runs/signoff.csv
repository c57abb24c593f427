name,figure,value
rodeo_rfc,bench_cycles,93980
rodeo_rfc,bench_tone_rate_pct,100
rodeo_rfc,cell_area_um2,9552.66
rodeo_rfc,core_area_um2,50066.6
rodeo_rfc,die_area_um2,50066.6
rodeo_rfc,excepted_endpoints,1056
rodeo_rfc,exceptions,12
rodeo_rfc,hold_slack_ns,0.009243
rodeo_rfc,max_delays_ns,0.889
rodeo_rfc,period_ns,0.889
rodeo_rfc,power_mw,55.2406
rodeo_rfc,setup_slack_ns,0.03233
rodeo_rfc,synth_cells,52235
rodeo_rfc,timed_endpoints,48296
rodeo_rfc,wire_length_um,492751
rodeo_rfc_eco,bench_cycles,93980
rodeo_rfc_eco,bench_tone_rate_pct,100
rodeo_rfc_eco,cell_area_um2,9163.69
rodeo_rfc_eco,core_area_um2,50066.6
rodeo_rfc_eco,die_area_um2,50066.6
rodeo_rfc_eco,excepted_endpoints,1056
rodeo_rfc_eco,exceptions,12
rodeo_rfc_eco,hold_slack_ns,0.009249
rodeo_rfc_eco,max_delays_ns,0.889
rodeo_rfc_eco,period_ns,0.889
rodeo_rfc_eco,power_mw,54.0168
rodeo_rfc_eco,setup_slack_ns,0.03273
rodeo_rfc_eco,synth_cells,50112
rodeo_rfc_eco,timed_endpoints,45830
rodeo_rfc_eco,wire_length_um,478842
