name,figure,value
jd-s05,bench_slot_cycles,62560
jd-s05,cell_area_um2,1.32715e+06
jd-s05,core_area_um2,3.83834e+06
jd-s05,die_area_um2,3.92611e+06
jd-s05,excepted_endpoints,2362
jd-s05,exceptions,18
jd-s05,hold_slack_ns,0.007063
jd-s05,max_delays_ns,8
jd-s05,period_ns,8.138
jd-s05,power_mw,94.7809
jd-s05,setup_slack_ns,-1.25676
jd-s05,synth_cells,164255
jd-s05,timed_endpoints,28733
jd-s05,wire_length_um,5.77272e+06
