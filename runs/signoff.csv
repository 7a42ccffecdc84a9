name,figure,value
frogfish,bench_cycles,19532
frogfish,bench_throughput_pct,99.99
frogfish,cell_area_um2,4602.91
frogfish,core_area_um2,20403.8
frogfish,die_area_um2,21042.1
frogfish,excepted_endpoints,10790
frogfish,exceptions,8
frogfish,hold_slack_ns,0.002667
frogfish,max_delays_ns,13.333
frogfish,period_ns,1.111
frogfish,power_mw,81.1966
frogfish,setup_slack_ns,0.097878
frogfish,synth_cells,18294
frogfish,timed_endpoints,31414
frogfish,wire_length_um,271909
