name,figure,value
spadebill,bench_sustained_msps,90.0009
spadebill,cell_area_um2,486652
spadebill,core_area_um2,5.06436e+06
spadebill,die_area_um2,5.16276e+06
spadebill,excepted_endpoints,168
spadebill,exceptions,12
spadebill,hold_slack_ns,0.068038
spadebill,max_delays_ns,11.111
spadebill,period_ns,11.111
spadebill,power_mw,158.232
spadebill,setup_slack_ns,1.94924
spadebill,synth_cells,39589
spadebill,timed_endpoints,32778
spadebill,wire_length_um,2.2458e+06
spadebill-1.0,bench_sustained_msps,90.0009
spadebill-1.0,cell_area_um2,474803
spadebill-1.0,core_area_um2,5.06436e+06
spadebill-1.0,die_area_um2,5.16276e+06
spadebill-1.0,excepted_endpoints,158
spadebill-1.0,exceptions,12
spadebill-1.0,hold_slack_ns,0.075792
spadebill-1.0,max_delays_ns,11.111
spadebill-1.0,period_ns,11.111
spadebill-1.0,power_mw,157.476
spadebill-1.0,setup_slack_ns,0.888258
spadebill-1.0,synth_cells,38302
spadebill-1.0,timed_endpoints,32765
spadebill-1.0,wire_length_um,2.18345e+06
spadebill-1.1,bench_sustained_msps,90.0009
spadebill-1.1,cell_area_um2,479088
spadebill-1.1,core_area_um2,5.06436e+06
spadebill-1.1,die_area_um2,5.16276e+06
spadebill-1.1,excepted_endpoints,168
spadebill-1.1,exceptions,12
spadebill-1.1,hold_slack_ns,0.076047
spadebill-1.1,max_delays_ns,11.111
spadebill-1.1,period_ns,11.111
spadebill-1.1,power_mw,157.53
spadebill-1.1,setup_slack_ns,0.888274
spadebill-1.1,synth_cells,38356
spadebill-1.1,timed_endpoints,32792
spadebill-1.1,wire_length_um,2.19632e+06
spadebill_100,bench_sustained_msps,100
spadebill_100,cell_area_um2,486652
spadebill_100,core_area_um2,5.06436e+06
spadebill_100,die_area_um2,5.16276e+06
spadebill_100,excepted_endpoints,168
spadebill_100,exceptions,12
spadebill_100,hold_slack_ns,0.068038
spadebill_100,max_delays_ns,10
spadebill_100,period_ns,10
spadebill_100,power_mw,171.636
spadebill_100,setup_slack_ns,0.838243
spadebill_100,synth_cells,39589
spadebill_100,timed_endpoints,32778
spadebill_100,wire_length_um,2.2458e+06
spadebill_compact,bench_sustained_msps,90.0009
spadebill_compact,cell_area_um2,475248
spadebill_compact,core_area_um2,4.03643e+06
spadebill_compact,die_area_um2,4.12686e+06
spadebill_compact,excepted_endpoints,160
spadebill_compact,exceptions,12
spadebill_compact,hold_slack_ns,0.091363
spadebill_compact,max_delays_ns,11.111
spadebill_compact,period_ns,11.111
spadebill_compact,power_mw,156.167
spadebill_compact,setup_slack_ns,0.668412
spadebill_compact,synth_cells,38430
spadebill_compact,timed_endpoints,32770
spadebill_compact,wire_length_um,2.18981e+06
spadebill_lp,bench_sustained_msps,90.0009
spadebill_lp,cell_area_um2,467301
spadebill_lp,core_area_um2,5.06436e+06
spadebill_lp,die_area_um2,5.16276e+06
spadebill_lp,excepted_endpoints,160
spadebill_lp,exceptions,12
spadebill_lp,hold_slack_ns,0.057957
spadebill_lp,max_delays_ns,11.111
spadebill_lp,period_ns,11.111
spadebill_lp,power_mw,141.104
spadebill_lp,setup_slack_ns,0.36576
spadebill_lp,synth_cells,37093
spadebill_lp,timed_endpoints,33312
spadebill_lp,wire_length_um,2.60877e+06
spadebill_sixmacro,bench_sustained_msps,90.0009
spadebill_sixmacro,cell_area_um2,696744
spadebill_sixmacro,core_area_um2,4.67052e+06
spadebill_sixmacro,die_area_um2,4.76503e+06
spadebill_sixmacro,excepted_endpoints,164
spadebill_sixmacro,exceptions,12
spadebill_sixmacro,hold_slack_ns,0.093618
spadebill_sixmacro,max_delays_ns,11.111
spadebill_sixmacro,period_ns,11.111
spadebill_sixmacro,power_mw,130.177
spadebill_sixmacro,setup_slack_ns,0.531632
spadebill_sixmacro,synth_cells,50172
spadebill_sixmacro,timed_endpoints,58152
spadebill_sixmacro,wire_length_um,3.94801e+06
