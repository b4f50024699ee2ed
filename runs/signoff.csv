name,figure,value
imp_mapper,bench_blocks_per_cycle,5.7151
imp_mapper,cell_area_um2,8388.71
imp_mapper,core_area_um2,21167.4
imp_mapper,die_area_um2,22477.9
imp_mapper,excepted_endpoints,556
imp_mapper,exceptions,33
imp_mapper,hold_slack_ns,0.009477
imp_mapper,max_delays_ns,10.9143
imp_mapper,period_ns,0.914286
imp_mapper,power_mw,86.6358
imp_mapper,setup_slack_ns,0.008927
imp_mapper,synth_cells,59026
imp_mapper,timed_endpoints,38103
imp_mapper,wire_length_um,385421
