name,figure,value
rcd,bench_region_cycles,18033
rcd,cell_area_um2,894271
rcd,core_area_um2,3.13649e+06
rcd,die_area_um2,3.21406e+06
rcd,excepted_endpoints,4
rcd,exceptions,9
rcd,hold_slack_ns,0.078145
rcd,max_delays_ns,7.5
rcd,period_ns,7.5
rcd,power_mw,44.3813
rcd,setup_slack_ns,0.104004
rcd,synth_cells,105214
rcd,timed_endpoints,42230
rcd,wire_length_um,2.81415e+06
