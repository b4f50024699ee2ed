name,figure,value
imp_mapper,bench_blocks_per_cycle,5.7145
imp_mapper,cell_area_um2,8834.18
imp_mapper,core_area_um2,21167.4
imp_mapper,die_area_um2,22477.9
imp_mapper,excepted_endpoints,560
imp_mapper,exceptions,33
imp_mapper,hold_slack_ns,0.010018
imp_mapper,max_delays_ns,10.9143
imp_mapper,period_ns,0.914286
imp_mapper,power_mw,88.0225
imp_mapper,setup_slack_ns,0.007905
imp_mapper,synth_cells,64755
imp_mapper,timed_endpoints,38147
imp_mapper,wire_length_um,431722
imp_mapper_eco1,bench_blocks_per_cycle,5.7145
imp_mapper_eco1,cell_area_um2,8388.71
imp_mapper_eco1,core_area_um2,21167.4
imp_mapper_eco1,die_area_um2,22477.9
imp_mapper_eco1,excepted_endpoints,556
imp_mapper_eco1,exceptions,33
imp_mapper_eco1,hold_slack_ns,0.009461
imp_mapper_eco1,max_delays_ns,10.9143
imp_mapper_eco1,period_ns,0.914286
imp_mapper_eco1,power_mw,86.6061
imp_mapper_eco1,setup_slack_ns,0.008927
imp_mapper_eco1,synth_cells,59040
imp_mapper_eco1,timed_endpoints,38103
imp_mapper_eco1,wire_length_um,385483
