name,figure,value
urc_part,bench_re_cycles,8
urc_part,bench_rotation_multipliers,1
urc_part,bench_symbol_cycles,32800
urc_part,bench_update_cycles,40
urc_part,bench_update_latency_cycles,51
urc_part,cell_area_um2,11886.9
urc_part,core_area_um2,41783.7
urc_part,die_area_um2,42679
urc_part,excepted_endpoints,8
urc_part,exceptions,7
urc_part,hold_slack_ns,0.006404
urc_part,max_delays_ns,0.941
urc_part,period_ns,0.941
urc_part,power_mw,83.1142
urc_part,setup_slack_ns,0.005605
urc_part,synth_cells,72319
urc_part,timed_endpoints,55411
urc_part,update_cycles_times_multipliers,40
urc_part,wire_length_um,495625
urc_part_eco_a,bench_re_cycles,8
urc_part_eco_a,bench_rotation_multipliers,1
urc_part_eco_a,bench_symbol_cycles,32800
urc_part_eco_a,bench_update_cycles,40
urc_part_eco_a,bench_update_latency_cycles,51
urc_part_eco_a,cell_area_um2,11897.3
urc_part_eco_a,core_area_um2,41783.7
urc_part_eco_a,die_area_um2,42679
urc_part_eco_a,eco_cells_added_and_moved,158
urc_part_eco_a,excepted_endpoints,8
urc_part_eco_a,exceptions,7
urc_part_eco_a,hold_slack_ns,0.006503
urc_part_eco_a,max_delays_ns,0.941
urc_part_eco_a,period_ns,0.941
urc_part_eco_a,power_mw,83.1353
urc_part_eco_a,setup_slack_ns,0.005494
urc_part_eco_a,synth_cells,72502
urc_part_eco_a,timed_endpoints,55411
urc_part_eco_a,update_cycles_times_multipliers,40
urc_part_eco_a,wire_length_um,496371
urc_part_eco_b,bench_re_cycles,8
urc_part_eco_b,bench_rotation_multipliers,1
urc_part_eco_b,bench_symbol_cycles,32800
urc_part_eco_b,bench_update_cycles,40
urc_part_eco_b,bench_update_latency_cycles,51
urc_part_eco_b,cell_area_um2,11913.1
urc_part_eco_b,core_area_um2,41783.7
urc_part_eco_b,die_area_um2,42679
urc_part_eco_b,eco_cells_added_and_moved,205
urc_part_eco_b,excepted_endpoints,8
urc_part_eco_b,exceptions,7
urc_part_eco_b,hold_slack_ns,0.006434
urc_part_eco_b,max_delays_ns,0.941
urc_part_eco_b,period_ns,0.941
urc_part_eco_b,power_mw,83.1704
urc_part_eco_b,setup_slack_ns,0.006537
urc_part_eco_b,synth_cells,72448
urc_part_eco_b,timed_endpoints,55535
urc_part_eco_b,update_cycles_times_multipliers,40
urc_part_eco_b,wire_length_um,500353
urc_top,bench_cycles,70506
urc_top,bench_re_cycles,8
urc_top,bench_rotation_multipliers,1
urc_top,bench_symbol_cycles,32840
urc_top,bench_update_cycles,39.74
urc_top,bench_update_latency_cycles,51
urc_top,cell_area_um2,5226.84
urc_top,core_area_um2,553211
urc_top,die_area_um2,553732
urc_top,excepted_endpoints,408
urc_top,exceptions,25
urc_top,hold_slack_ns,0.004096
urc_top,max_delays_ns,5.323
urc_top,period_ns,0.941
urc_top,power_mw,674.969
urc_top,setup_slack_ns,0.015388
urc_top,synth_cells,17287
urc_top,timed_endpoints,25196
urc_top,update_cycles_times_multipliers,39.74
urc_top,wire_length_um,868017
urc_top_eco_a,bench_cycles,70506
urc_top_eco_a,bench_re_cycles,8
urc_top_eco_a,bench_rotation_multipliers,1
urc_top_eco_a,bench_symbol_cycles,32840
urc_top_eco_a,bench_update_cycles,39.74
urc_top_eco_a,bench_update_latency_cycles,51
urc_top_eco_a,cell_area_um2,5226.84
urc_top_eco_a,core_area_um2,553211
urc_top_eco_a,die_area_um2,553732
urc_top_eco_a,excepted_endpoints,408
urc_top_eco_a,exceptions,25
urc_top_eco_a,hold_slack_ns,0.004096
urc_top_eco_a,max_delays_ns,5.323
urc_top_eco_a,period_ns,0.941
urc_top_eco_a,power_mw,675.138
urc_top_eco_a,setup_slack_ns,0.015388
urc_top_eco_a,synth_cells,17287
urc_top_eco_a,timed_endpoints,25196
urc_top_eco_a,update_cycles_times_multipliers,39.74
urc_top_eco_a,wire_length_um,868017
urc_top_eco_b,bench_cycles,70506
urc_top_eco_b,bench_re_cycles,8
urc_top_eco_b,bench_rotation_multipliers,1
urc_top_eco_b,bench_symbol_cycles,32840
urc_top_eco_b,bench_update_cycles,39.74
urc_top_eco_b,bench_update_latency_cycles,51
urc_top_eco_b,cell_area_um2,5226.84
urc_top_eco_b,core_area_um2,553211
urc_top_eco_b,die_area_um2,553732
urc_top_eco_b,excepted_endpoints,408
urc_top_eco_b,exceptions,25
urc_top_eco_b,hold_slack_ns,0.004096
urc_top_eco_b,max_delays_ns,5.323
urc_top_eco_b,period_ns,0.941
urc_top_eco_b,power_mw,675.419
urc_top_eco_b,setup_slack_ns,0.015388
urc_top_eco_b,synth_cells,17287
urc_top_eco_b,timed_endpoints,25196
urc_top_eco_b,update_cycles_times_multipliers,39.74
urc_top_eco_b,wire_length_um,868017
