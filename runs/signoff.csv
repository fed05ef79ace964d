name,figure,value
smr,bench_iteration_cycles,3109
smr,bench_power_from_ns,39244
smr,bench_power_to_ns,54519
smr,cell_area_um2,10233.3
smr,core_area_um2,66569.2
smr,die_area_um2,66569.2
smr,excepted_endpoints,20
smr,exceptions,8
smr,hold_slack_ns,0.013921
smr,max_delays_ns,5.1
smr,period_ns,1
smr,power_mw,76.3828
smr,setup_slack_ns,0.038225
smr,synth_cells,55244
smr,timed_endpoints,47702
smr,wire_length_um,611777
