name,figure,value
rcd,bench_region_cycles,18033
rcd,cell_area_um2,879708
rcd,core_area_um2,3.13649e+06
rcd,die_area_um2,3.21406e+06
rcd,excepted_endpoints,4
rcd,exceptions,9
rcd,hold_slack_ns,0.034628
rcd,max_delays_ns,8.333
rcd,period_ns,8.333
rcd,power_mw,40.352
rcd,setup_slack_ns,0.14466
rcd,synth_cells,103495
rcd,timed_endpoints,42230
rcd,wire_length_um,2.7563e+06
