name,figure,value
xtc_reva,bench_idle_end_ns,23696
xtc_reva,bench_idle_start_ns,21196
xtc_reva,bench_load_end_ns,97807
xtc_reva,bench_load_start_ns,23696
xtc_reva,bench_tile_cycles,32960
xtc_reva,cell_area_um2,6903.54
xtc_reva,core_area_um2,40053.7
xtc_reva,die_area_um2,41849.5
xtc_reva,excepted_endpoints,1196
xtc_reva,exceptions,20
xtc_reva,hold_slack_ns,0.010329
xtc_reva,max_delays_ns,11
xtc_reva,period_ns,1
xtc_reva,power_mw,64.0778
xtc_reva,setup_slack_ns,0.029306
xtc_reva,synth_cells,42925
xtc_reva,timed_endpoints,27936
xtc_reva,wire_length_um,336476
xtc_reva_1100,bench_idle_end_ns,23470
xtc_reva_1100,bench_idle_start_ns,21196
xtc_reva_1100,bench_load_end_ns,90912
xtc_reva_1100,bench_load_start_ns,23470
xtc_reva_1100,bench_tile_cycles,32960
xtc_reva_1100,cell_area_um2,6959.52
xtc_reva_1100,core_area_um2,40053.7
xtc_reva_1100,die_area_um2,41849.5
xtc_reva_1100,excepted_endpoints,1194
xtc_reva_1100,exceptions,20
xtc_reva_1100,hold_slack_ns,0.012695
xtc_reva_1100,max_delays_ns,10.909
xtc_reva_1100,period_ns,0.909
xtc_reva_1100,power_mw,70.2938
xtc_reva_1100,setup_slack_ns,0.014717
xtc_reva_1100,synth_cells,42925
xtc_reva_1100,timed_endpoints,27986
xtc_reva_1100,wire_length_um,335539
xtc_revb,bench_idle_end_ns,23696
xtc_revb,bench_idle_start_ns,21196
xtc_revb,bench_load_end_ns,97807
xtc_revb,bench_load_start_ns,23696
xtc_revb,bench_tile_cycles,32960
xtc_revb,cell_area_um2,6903.51
xtc_revb,core_area_um2,37200.1
xtc_revb,die_area_um2,38917.9
xtc_revb,excepted_endpoints,1196
xtc_revb,exceptions,20
xtc_revb,hold_slack_ns,0.007373
xtc_revb,max_delays_ns,11
xtc_revb,period_ns,1
xtc_revb,power_mw,64.2324
xtc_revb,setup_slack_ns,0.035618
xtc_revb,synth_cells,42925
xtc_revb,timed_endpoints,28000
xtc_revb,wire_length_um,323295
xtc_revb_eco1,bench_idle_end_ns,23696
xtc_revb_eco1,bench_idle_start_ns,21196
xtc_revb_eco1,bench_load_end_ns,97807
xtc_revb_eco1,bench_load_start_ns,23696
xtc_revb_eco1,bench_tile_cycles,32960
xtc_revb_eco1,cell_area_um2,6911.78
xtc_revb_eco1,core_area_um2,37200.1
xtc_revb_eco1,die_area_um2,38917.9
xtc_revb_eco1,excepted_endpoints,1218
xtc_revb_eco1,exceptions,20
xtc_revb_eco1,hold_slack_ns,0.003075
xtc_revb_eco1,max_delays_ns,11
xtc_revb_eco1,period_ns,1
xtc_revb_eco1,power_mw,64.2514
xtc_revb_eco1,setup_slack_ns,0.035618
xtc_revb_eco1,synth_cells,42990
xtc_revb_eco1,timed_endpoints,28044
xtc_revb_eco1,wire_length_um,323774
