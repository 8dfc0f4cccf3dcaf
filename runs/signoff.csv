name,figure,value
jd-base,bench_slot_cycles,62560
jd-base,cell_area_um2,1.40209e+06
jd-base,core_area_um2,3.83834e+06
jd-base,die_area_um2,3.92611e+06
jd-base,excepted_endpoints,2832
jd-base,exceptions,18
jd-base,hold_slack_ns,0.05187
jd-base,max_delays_ns,8
jd-base,period_ns,8.138
jd-base,power_mw,115.151
jd-base,setup_slack_ns,0.118829
jd-base,synth_cells,168559
jd-base,timed_endpoints,31954
jd-base,wire_length_um,5.87518e+06
jd-qam64,bench_slot_cycles,62560
jd-qam64,cell_area_um2,1.46408e+06
jd-qam64,core_area_um2,3.83834e+06
jd-qam64,die_area_um2,3.92611e+06
jd-qam64,excepted_endpoints,2842
jd-qam64,exceptions,18
jd-qam64,hold_slack_ns,0.018421
jd-qam64,max_delays_ns,8
jd-qam64,period_ns,8.138
jd-qam64,power_mw,114.998
jd-qam64,setup_slack_ns,0.000898
jd-qam64,synth_cells,177943
jd-qam64,timed_endpoints,32558
jd-qam64,wire_length_um,6.04523e+06
