name,figure,value
dpd_adapt,bench_apb_wait_max,8
dpd_adapt,bench_bist_cycles,15517
dpd_adapt,bench_update_cycles,40722
dpd_adapt,bench_virus_from_ns,8370
dpd_adapt,bench_virus_link_busy_pct,75
dpd_adapt,bench_virus_ns,30844
dpd_adapt,bench_virus_to_ns,39213
dpd_adapt,cell_area_um2,822803
dpd_adapt,core_area_um2,3.40906e+06
dpd_adapt,die_area_um2,3.59162e+06
dpd_adapt,excepted_endpoints,389
dpd_adapt,exceptions,12
dpd_adapt,hold_slack_ns,0.086325
dpd_adapt,max_delays_ns,7.41
dpd_adapt,period_ns,7.41
dpd_adapt,power_mw,59.759
dpd_adapt,setup_slack_ns,0.685394
dpd_adapt,synth_cells,31026
dpd_adapt,timed_endpoints,45938
dpd_adapt,wire_length_um,4.2681e+06
dpd_adapt_150,bench_apb_wait_max,6
dpd_adapt_150,bench_bist_cycles,15551
dpd_adapt_150,bench_update_cycles,40722
dpd_adapt_150,bench_virus_from_ns,8303
dpd_adapt_150,bench_virus_link_busy_pct,74
dpd_adapt_150,bench_virus_ns,28271
dpd_adapt_150,bench_virus_to_ns,36573
dpd_adapt_150,cell_area_um2,825626
dpd_adapt_150,core_area_um2,3.40906e+06
dpd_adapt_150,die_area_um2,3.59162e+06
dpd_adapt_150,excepted_endpoints,393
dpd_adapt_150,exceptions,12
dpd_adapt_150,hold_slack_ns,0.099872
dpd_adapt_150,max_delays_ns,6.666
dpd_adapt_150,period_ns,6.666
dpd_adapt_150,power_mw,62.429
dpd_adapt_150,setup_slack_ns,0.479672
dpd_adapt_150,synth_cells,31442
dpd_adapt_150,timed_endpoints,45954
dpd_adapt_150,wire_length_um,4.21734e+06
dpd_adapt_150_ps1,bench_apb_wait_max,6
dpd_adapt_150_ps1,bench_bist_cycles,15551
dpd_adapt_150_ps1,bench_update_cycles,40722
dpd_adapt_150_ps1,bench_virus_from_ns,8303
dpd_adapt_150_ps1,bench_virus_link_busy_pct,74
dpd_adapt_150_ps1,bench_virus_ns,28271
dpd_adapt_150_ps1,bench_virus_to_ns,36573
dpd_adapt_150_ps1,cell_area_um2,825626
dpd_adapt_150_ps1,core_area_um2,3.40906e+06
dpd_adapt_150_ps1,die_area_um2,3.59162e+06
dpd_adapt_150_ps1,excepted_endpoints,393
dpd_adapt_150_ps1,exceptions,12
dpd_adapt_150_ps1,hold_slack_ns,0.099872
dpd_adapt_150_ps1,max_delays_ns,6.666
dpd_adapt_150_ps1,period_ns,6.666
dpd_adapt_150_ps1,power_mw,62.4294
dpd_adapt_150_ps1,setup_slack_ns,0.479672
dpd_adapt_150_ps1,synth_cells,31508
dpd_adapt_150_ps1,timed_endpoints,45954
dpd_adapt_150_ps1,wire_length_um,4.21747e+06
dpd_adapt_512,bench_apb_wait_max,8
dpd_adapt_512,bench_bist_cycles,25900
dpd_adapt_512,bench_capture_from_ns,8525
dpd_adapt_512,bench_capture_to_ns,12319
dpd_adapt_512,bench_update_cycles,81426
dpd_adapt_512,bench_virus_from_ns,12779
dpd_adapt_512,bench_virus_link_busy_pct,75
dpd_adapt_512,bench_virus_ns,34145
dpd_adapt_512,bench_virus_to_ns,46924
dpd_adapt_512,cell_area_um2,823943
dpd_adapt_512,core_area_um2,3.75854e+06
dpd_adapt_512,die_area_um2,3.95284e+06
dpd_adapt_512,excepted_endpoints,397
dpd_adapt_512,exceptions,12
dpd_adapt_512,hold_slack_ns,0.082231
dpd_adapt_512,max_delays_ns,7.41
dpd_adapt_512,period_ns,7.41
dpd_adapt_512,power_mw,137.749
dpd_adapt_512,setup_slack_ns,0.272464
dpd_adapt_512,synth_cells,31157
dpd_adapt_512,timed_endpoints,46171
dpd_adapt_512,wire_length_um,4.42836e+06
dpd_adapt_512_ps1,bench_apb_wait_max,8
dpd_adapt_512_ps1,bench_bist_cycles,25900
dpd_adapt_512_ps1,bench_capture_from_ns,8525
dpd_adapt_512_ps1,bench_capture_to_ns,12319
dpd_adapt_512_ps1,bench_update_cycles,81426
dpd_adapt_512_ps1,bench_virus_from_ns,12779
dpd_adapt_512_ps1,bench_virus_link_busy_pct,75
dpd_adapt_512_ps1,bench_virus_ns,34145
dpd_adapt_512_ps1,bench_virus_to_ns,46924
dpd_adapt_512_ps1,cell_area_um2,823943
dpd_adapt_512_ps1,core_area_um2,3.75854e+06
dpd_adapt_512_ps1,die_area_um2,3.95284e+06
dpd_adapt_512_ps1,excepted_endpoints,397
dpd_adapt_512_ps1,exceptions,12
dpd_adapt_512_ps1,hold_slack_ns,0.082231
dpd_adapt_512_ps1,max_delays_ns,7.41
dpd_adapt_512_ps1,period_ns,7.41
dpd_adapt_512_ps1,power_mw,137.749
dpd_adapt_512_ps1,setup_slack_ns,0.272464
dpd_adapt_512_ps1,synth_cells,31159
dpd_adapt_512_ps1,timed_endpoints,46171
dpd_adapt_512_ps1,wire_length_um,4.42844e+06
dpd_adapt_compact,bench_apb_wait_max,8
dpd_adapt_compact,bench_bist_cycles,15517
dpd_adapt_compact,bench_update_cycles,40722
dpd_adapt_compact,bench_virus_from_ns,8370
dpd_adapt_compact,bench_virus_link_busy_pct,75
dpd_adapt_compact,bench_virus_ns,30844
dpd_adapt_compact,bench_virus_to_ns,39213
dpd_adapt_compact,cell_area_um2,816475
dpd_adapt_compact,core_area_um2,3.07389e+06
dpd_adapt_compact,die_area_um2,3.24825e+06
dpd_adapt_compact,excepted_endpoints,385
dpd_adapt_compact,exceptions,12
dpd_adapt_compact,hold_slack_ns,0.088379
dpd_adapt_compact,max_delays_ns,7.41
dpd_adapt_compact,period_ns,7.41
dpd_adapt_compact,power_mw,59.9881
dpd_adapt_compact,setup_slack_ns,0.590944
dpd_adapt_compact,synth_cells,31010
dpd_adapt_compact,timed_endpoints,45950
dpd_adapt_compact,wire_length_um,4.32716e+06
dpd_adapt_compact_ps1,bench_apb_wait_max,8
dpd_adapt_compact_ps1,bench_bist_cycles,15517
dpd_adapt_compact_ps1,bench_update_cycles,40722
dpd_adapt_compact_ps1,bench_virus_from_ns,8370
dpd_adapt_compact_ps1,bench_virus_link_busy_pct,75
dpd_adapt_compact_ps1,bench_virus_ns,30844
dpd_adapt_compact_ps1,bench_virus_to_ns,39213
dpd_adapt_compact_ps1,cell_area_um2,816475
dpd_adapt_compact_ps1,core_area_um2,3.07389e+06
dpd_adapt_compact_ps1,die_area_um2,3.24825e+06
dpd_adapt_compact_ps1,excepted_endpoints,385
dpd_adapt_compact_ps1,exceptions,12
dpd_adapt_compact_ps1,hold_slack_ns,0.088412
dpd_adapt_compact_ps1,max_delays_ns,7.41
dpd_adapt_compact_ps1,period_ns,7.41
dpd_adapt_compact_ps1,power_mw,59.9884
dpd_adapt_compact_ps1,setup_slack_ns,0.590944
dpd_adapt_compact_ps1,synth_cells,31028
dpd_adapt_compact_ps1,timed_endpoints,45950
dpd_adapt_compact_ps1,wire_length_um,4.32752e+06
dpd_adapt_cr1,bench_apb_wait_max,8
dpd_adapt_cr1,bench_bist_cycles,15517
dpd_adapt_cr1,bench_update_cycles,40722
dpd_adapt_cr1,bench_virus_from_ns,8370
dpd_adapt_cr1,bench_virus_link_busy_pct,75
dpd_adapt_cr1,bench_virus_ns,30844
dpd_adapt_cr1,bench_virus_to_ns,39213
dpd_adapt_cr1,cell_area_um2,822803
dpd_adapt_cr1,core_area_um2,3.40906e+06
dpd_adapt_cr1,die_area_um2,3.59162e+06
dpd_adapt_cr1,excepted_endpoints,389
dpd_adapt_cr1,exceptions,12
dpd_adapt_cr1,hold_slack_ns,0.086325
dpd_adapt_cr1,max_delays_ns,7.41
dpd_adapt_cr1,period_ns,7.41
dpd_adapt_cr1,power_mw,59.7824
dpd_adapt_cr1,setup_slack_ns,0.685394
dpd_adapt_cr1,synth_cells,31010
dpd_adapt_cr1,timed_endpoints,45959
dpd_adapt_cr1,wire_length_um,4.26969e+06
dpd_adapt_ps1,bench_apb_wait_max,8
dpd_adapt_ps1,bench_bist_cycles,15517
dpd_adapt_ps1,bench_update_cycles,40722
dpd_adapt_ps1,bench_virus_from_ns,8370
dpd_adapt_ps1,bench_virus_link_busy_pct,75
dpd_adapt_ps1,bench_virus_ns,30844
dpd_adapt_ps1,bench_virus_to_ns,39213
dpd_adapt_ps1,cell_area_um2,822803
dpd_adapt_ps1,core_area_um2,3.40906e+06
dpd_adapt_ps1,die_area_um2,3.59162e+06
dpd_adapt_ps1,excepted_endpoints,389
dpd_adapt_ps1,exceptions,12
dpd_adapt_ps1,hold_slack_ns,0.086325
dpd_adapt_ps1,max_delays_ns,7.41
dpd_adapt_ps1,period_ns,7.41
dpd_adapt_ps1,power_mw,59.7826
dpd_adapt_ps1,setup_slack_ns,0.685394
dpd_adapt_ps1,synth_cells,31028
dpd_adapt_ps1,timed_endpoints,45959
dpd_adapt_ps1,wire_length_um,4.26988e+06
