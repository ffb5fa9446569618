name,figure,value
ivtc,bench_cycles,115641
ivtc,bench_line_latency_cycles,6
ivtc,bench_mixed_frames,0
ivtc,bench_relock_fields,12
ivtc,bench_vout_pixels_per_clock,1
ivtc,cell_area_um2,4.00222e+06
ivtc,core_area_um2,8.89825e+06
ivtc,die_area_um2,9.27044e+06
ivtc,die_aspect_ratio,1.49853
ivtc,excepted_endpoints,16
ivtc,exceptions,6
ivtc,hold_slack_ns,0.018205
ivtc,max_delays_ns,7.936
ivtc,period_ns,7.936
ivtc,power_mw,198.466
ivtc,setup_slack_ns,0.39639
ivtc,synth_cells,120712
ivtc,timed_endpoints,197974
ivtc,wire_length_um,1.40655e+07
ivtc_133,bench_cycles,115641
ivtc_133,bench_line_latency_cycles,6
ivtc_133,bench_mixed_frames,0
ivtc_133,bench_relock_fields,12
ivtc_133,bench_vout_pixels_per_clock,1
ivtc_133,cell_area_um2,4.00874e+06
ivtc_133,core_area_um2,8.89825e+06
ivtc_133,die_area_um2,9.27044e+06
ivtc_133,die_aspect_ratio,1.49853
ivtc_133,excepted_endpoints,16
ivtc_133,exceptions,6
ivtc_133,hold_slack_ns,0.046395
ivtc_133,max_delays_ns,7.5
ivtc_133,period_ns,7.5
ivtc_133,power_mw,208.888
ivtc_133,setup_slack_ns,0.134815
ivtc_133,synth_cells,120920
ivtc_133,timed_endpoints,197974
ivtc_133,wire_length_um,1.41786e+07
