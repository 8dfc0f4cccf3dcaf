name,figure,value
jd-base,bench_slot_cycles,62560
jd-base,cell_area_um2,1.41424e+06
jd-base,core_area_um2,3.83834e+06
jd-base,die_area_um2,3.92611e+06
jd-base,excepted_endpoints,2738
jd-base,exceptions,18
jd-base,hold_slack_ns,0.023228
jd-base,max_delays_ns,8
jd-base,period_ns,8.138
jd-base,power_mw,118.021
jd-base,setup_slack_ns,0.062917
jd-base,synth_cells,164475
jd-base,timed_endpoints,31656
jd-base,wire_length_um,5.94021e+06
jd-qam64,bench_slot_cycles,62560
jd-qam64,cell_area_um2,1.48054e+06
jd-qam64,core_area_um2,3.83834e+06
jd-qam64,die_area_um2,3.92611e+06
jd-qam64,excepted_endpoints,2750
jd-qam64,exceptions,18
jd-qam64,hold_slack_ns,0.026707
jd-qam64,max_delays_ns,8
jd-qam64,period_ns,8.138
jd-qam64,power_mw,116.845
jd-qam64,setup_slack_ns,0.052558
jd-qam64,synth_cells,177029
jd-qam64,timed_endpoints,32266
jd-qam64,wire_length_um,6.06749e+06
