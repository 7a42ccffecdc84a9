name,figure,value
frogfish,bench_cycles,19526
frogfish,bench_throughput_pct,100
frogfish,bench_throughput_trained_pct,100
frogfish,cell_area_um2,4340.85
frogfish,core_area_um2,20403.8
frogfish,die_area_um2,21042.1
frogfish,excepted_endpoints,10788
frogfish,exceptions,8
frogfish,hold_slack_ns,0.010157
frogfish,max_delays_ns,13.333
frogfish,period_ns,1.111
frogfish,power_mw,81.8808
frogfish,setup_slack_ns,0.055863
frogfish,synth_cells,18907
frogfish,timed_endpoints,31734
frogfish,wire_length_um,284333
frogfish_1ghz,bench_cycles,19526
frogfish_1ghz,bench_throughput_pct,100
frogfish_1ghz,bench_throughput_trained_pct,100
frogfish_1ghz,cell_area_um2,4410.3
frogfish_1ghz,core_area_um2,20403.8
frogfish_1ghz,die_area_um2,21042.1
frogfish_1ghz,excepted_endpoints,10792
frogfish_1ghz,exceptions,8
frogfish_1ghz,hold_slack_ns,0.010356
frogfish_1ghz,max_delays_ns,13
frogfish_1ghz,period_ns,1
frogfish_1ghz,power_mw,90.9537
frogfish_1ghz,setup_slack_ns,0.016002
frogfish_1ghz,synth_cells,18769
frogfish_1ghz,timed_endpoints,31750
frogfish_1ghz,wire_length_um,281423
frogfish_1ghz_spares,bench_cycles,19526
frogfish_1ghz_spares,bench_throughput_pct,100
frogfish_1ghz_spares,bench_throughput_trained_pct,100
frogfish_1ghz_spares,cell_area_um2,4469.08
frogfish_1ghz_spares,core_area_um2,20403.8
frogfish_1ghz_spares,die_area_um2,21042.1
frogfish_1ghz_spares,excepted_endpoints,10792
frogfish_1ghz_spares,exceptions,8
frogfish_1ghz_spares,hold_slack_ns,0.010879
frogfish_1ghz_spares,max_delays_ns,13
frogfish_1ghz_spares,period_ns,1
frogfish_1ghz_spares,power_mw,90.9774
frogfish_1ghz_spares,setup_slack_ns,0.07349
frogfish_1ghz_spares,synth_cells,18769
frogfish_1ghz_spares,timed_endpoints,31828
frogfish_1ghz_spares,wire_length_um,286447
frogfish_east,bench_cycles,19528
frogfish_east,bench_throughput_pct,100
frogfish_east,bench_throughput_trained_pct,100
frogfish_east,cell_area_um2,4613.01
frogfish_east,core_area_um2,20391.6
frogfish_east,die_area_um2,21029.6
frogfish_east,excepted_endpoints,10794
frogfish_east,exceptions,8
frogfish_east,hold_slack_ns,0.014972
frogfish_east,max_delays_ns,13
frogfish_east,period_ns,1
frogfish_east,power_mw,91.369
frogfish_east,setup_slack_ns,0.026759
frogfish_east,synth_cells,18789
frogfish_east,timed_endpoints,33448
frogfish_east,wire_length_um,280145
frogfish_eco1,bench_cycles,19526
frogfish_eco1,bench_throughput_pct,100
frogfish_eco1,bench_throughput_trained_pct,100
frogfish_eco1,cell_area_um2,4345.01
frogfish_eco1,core_area_um2,20403.8
frogfish_eco1,die_area_um2,21042.1
frogfish_eco1,excepted_endpoints,10792
frogfish_eco1,exceptions,8
frogfish_eco1,hold_slack_ns,0.010157
frogfish_eco1,max_delays_ns,13.333
frogfish_eco1,period_ns,1.111
frogfish_eco1,power_mw,81.8935
frogfish_eco1,setup_slack_ns,0.055933
frogfish_eco1,synth_cells,18702
frogfish_eco1,timed_endpoints,31750
frogfish_eco1,wire_length_um,285497
frogfish_eco2,bench_cycles,19528
frogfish_eco2,bench_throughput_pct,100
frogfish_eco2,bench_throughput_trained_pct,100
frogfish_eco2,cell_area_um2,4469.08
frogfish_eco2,core_area_um2,20403.8
frogfish_eco2,die_area_um2,21042.1
frogfish_eco2,excepted_endpoints,10794
frogfish_eco2,exceptions,8
frogfish_eco2,hold_slack_ns,0.010879
frogfish_eco2,max_delays_ns,13
frogfish_eco2,period_ns,1
frogfish_eco2,power_mw,90.9803
frogfish_eco2,setup_slack_ns,0.073464
frogfish_eco2,synth_cells,18789
frogfish_eco2,timed_endpoints,31832
frogfish_eco2,wire_length_um,286830
frogfish_queue128,bench_cycles,19528
frogfish_queue128,bench_throughput_pct,100
frogfish_queue128,bench_throughput_trained_pct,100
frogfish_queue128,cell_area_um2,4603.29
frogfish_queue128,core_area_um2,21285.5
frogfish_queue128,die_area_um2,21937.6
frogfish_queue128,excepted_endpoints,10826
frogfish_queue128,exceptions,8
frogfish_queue128,hold_slack_ns,0.014138
frogfish_queue128,max_delays_ns,13
frogfish_queue128,period_ns,1
frogfish_queue128,power_mw,92.8656
frogfish_queue128,setup_slack_ns,0.049679
frogfish_queue128,synth_cells,18927
frogfish_queue128,timed_endpoints,33316
frogfish_queue128,wire_length_um,293547
