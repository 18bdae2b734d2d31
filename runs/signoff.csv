name,figure,value
pastelle_pair,bench_cycles,48522
pastelle_pair,bench_mac_columns,32
pastelle_pair,cell_area_um2,1.3122
pastelle_pair,core_area_um2,940.585
pastelle_pair,die_area_um2,63059.5
pastelle_pair,excepted_endpoints,8
pastelle_pair,exceptions,4
pastelle_pair,hold_slack_ns,-0.20123
pastelle_pair,max_delays_ns,0.9375
pastelle_pair,period_ns,0.9375
pastelle_pair,power_mw,106.219
pastelle_pair,setup_slack_ns,-0.128842
pastelle_pair,synth_cells,2
pastelle_pair,timed_endpoints,1280
pastelle_pair,wire_length_um,639.691
pastelle_pair_1200,bench_cycles,49901
pastelle_pair_1200,bench_mac_columns,32
pastelle_pair_1200,cell_area_um2,1.3122
pastelle_pair_1200,core_area_um2,940.585
pastelle_pair_1200,die_area_um2,63059.5
pastelle_pair_1200,excepted_endpoints,8
pastelle_pair_1200,exceptions,4
pastelle_pair_1200,hold_slack_ns,-0.221842
pastelle_pair_1200,max_delays_ns,0.8333
pastelle_pair_1200,period_ns,0.8333
pastelle_pair_1200,power_mw,115.82
pastelle_pair_1200,setup_slack_ns,-0.210963
pastelle_pair_1200,synth_cells,2
pastelle_pair_1200,timed_endpoints,1280
pastelle_pair_1200,wire_length_um,639.411
pastelle_pair_1200_eco1,bench_cycles,49901
pastelle_pair_1200_eco1,bench_mac_columns,32
pastelle_pair_1200_eco1,cell_area_um2,1.3122
pastelle_pair_1200_eco1,core_area_um2,940.585
pastelle_pair_1200_eco1,die_area_um2,63059.5
pastelle_pair_1200_eco1,excepted_endpoints,8
pastelle_pair_1200_eco1,exceptions,4
pastelle_pair_1200_eco1,hold_slack_ns,-0.221842
pastelle_pair_1200_eco1,max_delays_ns,0.8333
pastelle_pair_1200_eco1,period_ns,0.8333
pastelle_pair_1200_eco1,power_mw,115.82
pastelle_pair_1200_eco1,setup_slack_ns,-0.212832
pastelle_pair_1200_eco1,synth_cells,2
pastelle_pair_1200_eco1,timed_endpoints,1280
pastelle_pair_1200_eco1,wire_length_um,639.411
pastelle_pair_compact,bench_cycles,48522
pastelle_pair_compact,bench_mac_columns,32
pastelle_pair_compact,cell_area_um2,1.3122
pastelle_pair_compact,core_area_um2,836.076
pastelle_pair_compact,die_area_um2,49937.6
pastelle_pair_compact,excepted_endpoints,8
pastelle_pair_compact,exceptions,4
pastelle_pair_compact,hold_slack_ns,-0.210829
pastelle_pair_compact,max_delays_ns,0.9375
pastelle_pair_compact,period_ns,0.9375
pastelle_pair_compact,power_mw,65.0163
pastelle_pair_compact,setup_slack_ns,-0.171128
pastelle_pair_compact,synth_cells,2
pastelle_pair_compact,timed_endpoints,1280
pastelle_pair_compact,wire_length_um,589.014
pastelle_pair_eco1,bench_cycles,48522
pastelle_pair_eco1,bench_mac_columns,32
pastelle_pair_eco1,cell_area_um2,1.3122
pastelle_pair_eco1,core_area_um2,940.585
pastelle_pair_eco1,die_area_um2,63059.5
pastelle_pair_eco1,excepted_endpoints,8
pastelle_pair_eco1,exceptions,4
pastelle_pair_eco1,hold_slack_ns,-0.201611
pastelle_pair_eco1,max_delays_ns,0.9375
pastelle_pair_eco1,period_ns,0.9375
pastelle_pair_eco1,power_mw,106.219
pastelle_pair_eco1,setup_slack_ns,-0.12401
pastelle_pair_eco1,synth_cells,2
pastelle_pair_eco1,timed_endpoints,1280
pastelle_pair_eco1,wire_length_um,639.691
pastelle_pair_lp,bench_cycles,48522
pastelle_pair_lp,bench_mac_columns,32
pastelle_pair_lp,cell_area_um2,1.3122
pastelle_pair_lp,core_area_um2,940.585
pastelle_pair_lp,die_area_um2,63059.5
pastelle_pair_lp,excepted_endpoints,8
pastelle_pair_lp,exceptions,4
pastelle_pair_lp,hold_slack_ns,-0.219965
pastelle_pair_lp,max_delays_ns,0.9375
pastelle_pair_lp,period_ns,0.9375
pastelle_pair_lp,power_mw,65.2207
pastelle_pair_lp,setup_slack_ns,-0.139424
pastelle_pair_lp,synth_cells,2
pastelle_pair_lp,timed_endpoints,1280
pastelle_pair_lp,wire_length_um,639.355
pastelle_sa,bench_centroid_cycles,2856
pastelle_sa,bench_cycles,30424
pastelle_sa,bench_mac_columns,32
pastelle_sa,bench_tile_load_cycles,705
pastelle_sa,cell_area_um2,8941.05
pastelle_sa,centroid_cycles_at_32_columns,2856
pastelle_sa,core_area_um2,30104.3
pastelle_sa,die_area_um2,30958.7
pastelle_sa,excepted_endpoints,1176
pastelle_sa,exceptions,12
pastelle_sa,hold_slack_ns,0.008277
pastelle_sa,max_delays_ns,0.9375
pastelle_sa,period_ns,0.9375
pastelle_sa,power_mw,53.0722
pastelle_sa,setup_slack_ns,0.042981
pastelle_sa,synth_cells,40172
pastelle_sa,timed_endpoints,60951
pastelle_sa,wire_length_um,460900
pastelle_sa_1200,bench_centroid_cycles,2856
pastelle_sa_1200,bench_cycles,31158
pastelle_sa_1200,bench_mac_columns,32
pastelle_sa_1200,bench_tile_load_cycles,705
pastelle_sa_1200,cell_area_um2,9048.01
pastelle_sa_1200,centroid_cycles_at_32_columns,2856
pastelle_sa_1200,core_area_um2,30104.3
pastelle_sa_1200,die_area_um2,30958.7
pastelle_sa_1200,excepted_endpoints,1174
pastelle_sa_1200,exceptions,12
pastelle_sa_1200,hold_slack_ns,0.007338
pastelle_sa_1200,max_delays_ns,0.8333
pastelle_sa_1200,period_ns,0.8333
pastelle_sa_1200,power_mw,57.9044
pastelle_sa_1200,setup_slack_ns,0.03549
pastelle_sa_1200,synth_cells,40403
pastelle_sa_1200,timed_endpoints,60950
pastelle_sa_1200,wire_length_um,449715
pastelle_sa_1200_eco1,bench_centroid_cycles,2856
pastelle_sa_1200_eco1,bench_cycles,31158
pastelle_sa_1200_eco1,bench_mac_columns,32
pastelle_sa_1200_eco1,bench_tile_load_cycles,705
pastelle_sa_1200_eco1,cell_area_um2,9051.98
pastelle_sa_1200_eco1,centroid_cycles_at_32_columns,2856
pastelle_sa_1200_eco1,core_area_um2,30104.3
pastelle_sa_1200_eco1,die_area_um2,30958.7
pastelle_sa_1200_eco1,excepted_endpoints,1174
pastelle_sa_1200_eco1,exceptions,12
pastelle_sa_1200_eco1,hold_slack_ns,0.007419
pastelle_sa_1200_eco1,max_delays_ns,0.8333
pastelle_sa_1200_eco1,period_ns,0.8333
pastelle_sa_1200_eco1,power_mw,57.9285
pastelle_sa_1200_eco1,setup_slack_ns,0.035481
pastelle_sa_1200_eco1,synth_cells,40302
pastelle_sa_1200_eco1,timed_endpoints,60958
pastelle_sa_1200_eco1,wire_length_um,458505
pastelle_sa_compact,bench_centroid_cycles,2856
pastelle_sa_compact,bench_cycles,30424
pastelle_sa_compact,bench_mac_columns,32
pastelle_sa_compact,bench_tile_load_cycles,705
pastelle_sa_compact,cell_area_um2,8982.14
pastelle_sa_compact,centroid_cycles_at_32_columns,2856
pastelle_sa_compact,core_area_um2,23655.5
pastelle_sa_compact,die_area_um2,24461.2
pastelle_sa_compact,excepted_endpoints,1176
pastelle_sa_compact,exceptions,12
pastelle_sa_compact,hold_slack_ns,0.008881
pastelle_sa_compact,max_delays_ns,0.9375
pastelle_sa_compact,period_ns,0.9375
pastelle_sa_compact,power_mw,32.4872
pastelle_sa_compact,setup_slack_ns,0.023321
pastelle_sa_compact,synth_cells,39986
pastelle_sa_compact,timed_endpoints,60975
pastelle_sa_compact,wire_length_um,442610
pastelle_sa_eco1,bench_centroid_cycles,2856
pastelle_sa_eco1,bench_cycles,30424
pastelle_sa_eco1,bench_mac_columns,32
pastelle_sa_eco1,bench_tile_load_cycles,705
pastelle_sa_eco1,cell_area_um2,8943.77
pastelle_sa_eco1,centroid_cycles_at_32_columns,2856
pastelle_sa_eco1,core_area_um2,30104.3
pastelle_sa_eco1,die_area_um2,30958.7
pastelle_sa_eco1,excepted_endpoints,1176
pastelle_sa_eco1,exceptions,12
pastelle_sa_eco1,hold_slack_ns,0.00827
pastelle_sa_eco1,max_delays_ns,0.9375
pastelle_sa_eco1,period_ns,0.9375
pastelle_sa_eco1,power_mw,53.0928
pastelle_sa_eco1,setup_slack_ns,0.042931
pastelle_sa_eco1,synth_cells,39897
pastelle_sa_eco1,timed_endpoints,60959
pastelle_sa_eco1,wire_length_um,470389
pastelle_sa_lp,bench_centroid_cycles,2856
pastelle_sa_lp,bench_cycles,30424
pastelle_sa_lp,bench_mac_columns,32
pastelle_sa_lp,bench_tile_load_cycles,705
pastelle_sa_lp,cell_area_um2,9022.66
pastelle_sa_lp,centroid_cycles_at_32_columns,2856
pastelle_sa_lp,core_area_um2,30104.3
pastelle_sa_lp,die_area_um2,30958.7
pastelle_sa_lp,excepted_endpoints,1176
pastelle_sa_lp,exceptions,12
pastelle_sa_lp,hold_slack_ns,0.010065
pastelle_sa_lp,max_delays_ns,0.9375
pastelle_sa_lp,period_ns,0.9375
pastelle_sa_lp,power_mw,32.6158
pastelle_sa_lp,setup_slack_ns,0.023362
pastelle_sa_lp,synth_cells,39986
pastelle_sa_lp,timed_endpoints,60975
pastelle_sa_lp,wire_length_um,470771
