name,figure,value
spadebill,bench_sustained_msps,90.0009
spadebill,cell_area_um2,474803
spadebill,core_area_um2,5.06436e+06
spadebill,die_area_um2,5.16276e+06
spadebill,excepted_endpoints,158
spadebill,exceptions,12
spadebill,hold_slack_ns,0.075792
spadebill,max_delays_ns,11.111
spadebill,period_ns,11.111
spadebill,power_mw,157.482
spadebill,setup_slack_ns,0.888258
spadebill,synth_cells,38302
spadebill,timed_endpoints,32765
spadebill,wire_length_um,2.18345e+06
