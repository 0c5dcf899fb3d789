name,figure,value
mpic_tile,bench_cycles,2000
mpic_tile,bench_tile_symbols_per_cycle,25
mpic_tile,cell_area_um2,2986.79
mpic_tile,core_area_um2,4478.98
mpic_tile,die_area_um2,4610.55
mpic_tile,excepted_endpoints,0
mpic_tile,exceptions,2
mpic_tile,hold_slack_ns,0.011402
mpic_tile,period_ns,0.941
mpic_tile,power_mw,17.9677
mpic_tile,setup_slack_ns,0.034216
mpic_tile,synth_cells,15423
mpic_tile,timed_endpoints,17784
mpic_tile,wire_length_um,127374
mpic_tile_1125,bench_cycles,2000
mpic_tile_1125,bench_tile_symbols_per_cycle,25
mpic_tile_1125,cell_area_um2,3013.09
mpic_tile_1125,core_area_um2,4478.98
mpic_tile_1125,die_area_um2,4610.55
mpic_tile_1125,excepted_endpoints,0
mpic_tile_1125,exceptions,2
mpic_tile_1125,hold_slack_ns,0.009506
mpic_tile_1125,period_ns,0.888
mpic_tile_1125,power_mw,19.3227
mpic_tile_1125,setup_slack_ns,0.058131
mpic_tile_1125,synth_cells,15378
mpic_tile_1125,timed_endpoints,17784
mpic_tile_1125,wire_length_um,127965
mpic_tile_d6,bench_cycles,2000
mpic_tile_d6,bench_tile_symbols_per_cycle,25
mpic_tile_d6,cell_area_um2,2547.14
mpic_tile_d6,core_area_um2,3763.51
mpic_tile_d6,die_area_um2,3884.11
mpic_tile_d6,excepted_endpoints,0
mpic_tile_d6,exceptions,2
mpic_tile_d6,hold_slack_ns,0.010024
mpic_tile_d6,period_ns,0.941
mpic_tile_d6,power_mw,15.4955
mpic_tile_d6,setup_slack_ns,0.032076
mpic_tile_d6,synth_cells,13337
mpic_tile_d6,timed_endpoints,13760
mpic_tile_d6,wire_length_um,121050
mpic_tile_lp,bench_cycles,2000
mpic_tile_lp,bench_tile_symbols_per_cycle,25
mpic_tile_lp,cell_area_um2,2907.51
mpic_tile_lp,core_area_um2,4478.98
mpic_tile_lp,die_area_um2,4610.55
mpic_tile_lp,excepted_endpoints,0
mpic_tile_lp,exceptions,2
mpic_tile_lp,hold_slack_ns,0.013394
mpic_tile_lp,period_ns,0.941
mpic_tile_lp,power_mw,17.0609
mpic_tile_lp,setup_slack_ns,0.040518
mpic_tile_lp,synth_cells,15423
mpic_tile_lp,timed_endpoints,17784
mpic_tile_lp,wire_length_um,125063
mpic_top,bench_cycles,3141
mpic_top,bench_symbols_per_cycle,400
mpic_top,cell_area_um2,3259.97
mpic_top,core_area_um2,97133.1
mpic_top,die_area_um2,97133.1
mpic_top,excepted_endpoints,1672
mpic_top,exceptions,26
mpic_top,hold_slack_ns,0.006924
mpic_top,max_delays_ns,10.941
mpic_top,period_ns,0.941
mpic_top,power_mw,303.937
mpic_top,setup_slack_ns,0.045294
mpic_top,synth_cells,12629
mpic_top,timed_endpoints,33118
mpic_top,wire_length_um,294825
mpic_top_1125,bench_cycles,3141
mpic_top_1125,bench_symbols_per_cycle,400
mpic_top_1125,cell_area_um2,3394.01
mpic_top_1125,core_area_um2,97133.1
mpic_top_1125,die_area_um2,97133.1
mpic_top_1125,excepted_endpoints,1672
mpic_top_1125,exceptions,26
mpic_top_1125,hold_slack_ns,0.00641
mpic_top_1125,max_delays_ns,10.888
mpic_top_1125,period_ns,0.888
mpic_top_1125,power_mw,327.218
mpic_top_1125,setup_slack_ns,0.072896
mpic_top_1125,synth_cells,12615
mpic_top_1125,timed_endpoints,33122
mpic_top_1125,wire_length_um,298807
mpic_top_d6,bench_cycles,3133
mpic_top_d6,bench_symbols_per_cycle,400
mpic_top_d6,cell_area_um2,3419.56
mpic_top_d6,core_area_um2,83737.3
mpic_top_d6,die_area_um2,83737.3
mpic_top_d6,excepted_endpoints,1672
mpic_top_d6,exceptions,26
mpic_top_d6,hold_slack_ns,0.006507
mpic_top_d6,max_delays_ns,10.941
mpic_top_d6,period_ns,0.941
mpic_top_d6,power_mw,265.141
mpic_top_d6,setup_slack_ns,0.041957
mpic_top_d6,synth_cells,12395
mpic_top_d6,timed_endpoints,33122
mpic_top_d6,wire_length_um,285822
mpic_top_lp,bench_cycles,3141
mpic_top_lp,bench_symbols_per_cycle,400
mpic_top_lp,cell_area_um2,3220.27
mpic_top_lp,core_area_um2,97133.1
mpic_top_lp,die_area_um2,97133.1
mpic_top_lp,excepted_endpoints,1672
mpic_top_lp,exceptions,26
mpic_top_lp,hold_slack_ns,0.004248
mpic_top_lp,max_delays_ns,10.941
mpic_top_lp,period_ns,0.941
mpic_top_lp,power_mw,289.457
mpic_top_lp,setup_slack_ns,0.049181
mpic_top_lp,synth_cells,12546
mpic_top_lp,timed_endpoints,33122
mpic_top_lp,wire_length_um,295259
mpic_top_rev1,bench_cycles,3141
mpic_top_rev1,bench_symbols_per_cycle,400
mpic_top_rev1,cell_area_um2,3345.48
mpic_top_rev1,core_area_um2,97133.1
mpic_top_rev1,die_area_um2,97133.1
mpic_top_rev1,excepted_endpoints,1672
mpic_top_rev1,exceptions,26
mpic_top_rev1,hold_slack_ns,0.008248
mpic_top_rev1,max_delays_ns,10.941
mpic_top_rev1,period_ns,0.941
mpic_top_rev1,power_mw,304.136
mpic_top_rev1,setup_slack_ns,0.037061
mpic_top_rev1,synth_cells,12833
mpic_top_rev1,timed_endpoints,33122
mpic_top_rev1,wire_length_um,298005
