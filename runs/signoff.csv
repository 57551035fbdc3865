name,figure,value
cabac_top,bench_cycles,48744
cabac_top,bench_macroblocks_per_s,1.40942e+06
cabac_top,bench_peak_ctx_bins_per_s,1.70068e+09
cabac_top,cell_area_um2,11967.1
cabac_top,core_area_um2,36641.3
cabac_top,die_area_um2,38631.2
cabac_top,excepted_endpoints,0
cabac_top,exceptions,4
cabac_top,hold_slack_ns,0.002775
cabac_top,period_ns,1.176
cabac_top,power_mw,85.4153
cabac_top,setup_slack_ns,0.018246
cabac_top,synth_cells,78834
cabac_top,timed_endpoints,55436
cabac_top,wire_length_um,575959
cabac_top_b,bench_cycles,48744
cabac_top_b,bench_macroblocks_per_s,1.40942e+06
cabac_top_b,bench_peak_ctx_bins_per_s,1.70068e+09
cabac_top_b,cell_area_um2,12232.8
cabac_top_b,core_area_um2,36641.3
cabac_top_b,die_area_um2,38631.2
cabac_top_b,excepted_endpoints,0
cabac_top_b,exceptions,4
cabac_top_b,hold_slack_ns,0.00251
cabac_top_b,moved_pct,0.06855
cabac_top_b,period_ns,1.176
cabac_top_b,power_mw,85.4395
cabac_top_b,setup_slack_ns,0.010157
cabac_top_b,synth_cells,78834
cabac_top_b,timed_endpoints,55436
cabac_top_b,wire_length_um,576203
