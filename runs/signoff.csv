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
smr_eco,bench_iteration_cycles,3109
smr_eco,bench_power_from_ns,39244
smr_eco,bench_power_to_ns,54519
smr_eco,cell_area_um2,9510.99
smr_eco,core_area_um2,65102
smr_eco,die_area_um2,65253.1
smr_eco,excepted_endpoints,20
smr_eco,exceptions,8
smr_eco,hold_slack_ns,0.00408
smr_eco,max_delays_ns,5.1
smr_eco,period_ns,1
smr_eco,power_mw,75.5086
smr_eco,setup_slack_ns,0.053118
smr_eco,synth_cells,53269
smr_eco,timed_endpoints,46156
smr_eco,wire_length_um,576541
smr_fast,bench_iteration_cycles,3109
smr_fast,bench_power_from_ns,35712
smr_fast,bench_power_to_ns,49612
smr_fast,cell_area_um2,9763.64
smr_fast,core_area_um2,65102
smr_fast,die_area_um2,65253.1
smr_fast,excepted_endpoints,20
smr_fast,exceptions,8
smr_fast,hold_slack_ns,0.003123
smr_fast,max_delays_ns,4.737
smr_fast,period_ns,0.909
smr_fast,power_mw,68.5017
smr_fast,setup_slack_ns,0.031401
smr_fast,synth_cells,55815
smr_fast,timed_endpoints,46182
smr_fast,wire_length_um,565041
