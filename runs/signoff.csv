name,figure,value
huckaback_skr,bench_bist_cycles,2569
huckaback_skr,bench_cycles,207144
huckaback_skr,bench_output_mpix_per_s,66.28
huckaback_skr,cell_area_um2,38647.2
huckaback_skr,core_area_um2,78606
huckaback_skr,die_area_um2,80123.3
huckaback_skr,excepted_endpoints,7493
huckaback_skr,exceptions,67
huckaback_skr,hold_slack_ns,0.005212
huckaback_skr,max_delays_ns,29.702
huckaback_skr,period_ns,0.943
huckaback_skr,power_mw,160.184
huckaback_skr,setup_slack_ns,0.00242
huckaback_skr,synth_cells,280291
huckaback_skr,timed_endpoints,255185
huckaback_skr,wire_length_um,1.62028e+06
