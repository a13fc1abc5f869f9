name,figure,value
rcd,bench_region_cycles,18033
rcd,cell_area_um2,892701
rcd,core_area_um2,3.13649e+06
rcd,die_area_um2,3.21406e+06
rcd,excepted_endpoints,4
rcd,exceptions,9
rcd,hold_slack_ns,0.058578
rcd,max_delays_ns,7.5
rcd,period_ns,7.5
rcd,power_mw,44.3726
rcd,setup_slack_ns,0.110567
rcd,synth_cells,105214
rcd,timed_endpoints,42230
rcd,wire_length_um,2.81294e+06
