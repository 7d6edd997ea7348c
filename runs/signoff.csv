name,figure,value
mekong_sf,bench_bist_cycles,3063
mekong_sf,bench_cycles,15697
mekong_sf,bench_decision_latency_cycles,10
mekong_sf,bench_slice_lookups_per_cycle,0.939
mekong_sf,bench_tap_bist_cycles,9200
mekong_sf,cell_area_um2,8598.56
mekong_sf,core_area_um2,289032
mekong_sf,die_area_um2,289115
mekong_sf,excepted_endpoints,2296
mekong_sf,exceptions,19
mekong_sf,hold_slack_ns,0.010094
mekong_sf,max_delays_ns,12.811
mekong_sf,period_ns,0.937
mekong_sf,power_mw,481.725
mekong_sf,setup_slack_ns,0.016458
mekong_sf,synth_cells,40106
mekong_sf,timed_endpoints,106178
mekong_sf,wire_length_um,967695
sf_slice,bench_bist_cycles,3063
sf_slice,bench_cycles,15697
sf_slice,bench_decision_latency_cycles,10
sf_slice,bench_slice_lookups_per_cycle,0.939
sf_slice,bench_tap_bist_cycles,9200
sf_slice,cell_area_um2,4734.42
sf_slice,core_area_um2,29534.5
sf_slice,die_area_um2,29923.1
sf_slice,excepted_endpoints,648
sf_slice,exceptions,14
sf_slice,hold_slack_ns,0.010102
sf_slice,max_delays_ns,10.937
sf_slice,period_ns,0.937
sf_slice,power_mw,56.5812
sf_slice,setup_slack_ns,0.023315
sf_slice,synth_cells,25977
sf_slice,timed_endpoints,48800
sf_slice,wire_length_um,456755
