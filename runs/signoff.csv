name,figure,value
smr,bench_iteration_cycles,3109
smr,bench_power_from_ns,39244
smr,bench_power_to_ns,54519
smr,cell_area_um2,9510.99
smr,core_area_um2,65102
smr,die_area_um2,65253.1
smr,excepted_endpoints,20
smr,exceptions,8
smr,hold_slack_ns,0.003859
smr,max_delays_ns,5.1
smr,period_ns,1
smr,power_mw,75.4948
smr,setup_slack_ns,0.053258
smr,synth_cells,53206
smr,timed_endpoints,46146
smr,wire_length_um,573060
