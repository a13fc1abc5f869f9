name,figure,value
rcd,bench_region_cycles,18033
rcd,cell_area_um2,892405
rcd,core_area_um2,3.13649e+06
rcd,die_area_um2,3.21406e+06
rcd,excepted_endpoints,4
rcd,exceptions,9
rcd,hold_slack_ns,0.031615
rcd,max_delays_ns,8.333
rcd,period_ns,8.333
rcd,power_mw,58.5514
rcd,setup_slack_ns,0.162583
rcd,synth_cells,109423
rcd,timed_endpoints,41710
rcd,wire_length_um,2.78703e+06
