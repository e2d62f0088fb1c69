name,figure,value
huckaback_skr,bench_bist_cycles,2569
huckaback_skr,bench_cycles,207144
huckaback_skr,bench_output_mpix_per_s,66.28
huckaback_skr,cell_area_um2,38615.6
huckaback_skr,core_area_um2,78515
huckaback_skr,die_area_um2,80030.9
huckaback_skr,excepted_endpoints,12137
huckaback_skr,exceptions,68
huckaback_skr,hold_slack_ns,0.005108
huckaback_skr,max_delays_ns,29.702
huckaback_skr,period_ns,0.943
huckaback_skr,power_mw,160.54
huckaback_skr,setup_slack_ns,0.00209
huckaback_skr,synth_cells,279833
huckaback_skr,timed_endpoints,227264
huckaback_skr,wire_length_um,1.64701e+06
