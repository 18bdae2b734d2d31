name,figure,value
pastelle_sa,bench_centroid_cycles,2856
pastelle_sa,bench_cycles,30424
pastelle_sa,bench_mac_columns,32
pastelle_sa,bench_tile_load_cycles,705
pastelle_sa,cell_area_um2,9054.46
pastelle_sa,centroid_cycles_at_32_columns,2856
pastelle_sa,core_area_um2,30317.1
pastelle_sa,die_area_um2,31119.6
pastelle_sa,excepted_endpoints,1176
pastelle_sa,exceptions,12
pastelle_sa,hold_slack_ns,0.008034
pastelle_sa,max_delays_ns,0.9375
pastelle_sa,period_ns,0.9375
pastelle_sa,power_mw,53.0785
pastelle_sa,setup_slack_ns,0.043545
pastelle_sa,synth_cells,40172
pastelle_sa,timed_endpoints,60951
pastelle_sa,wire_length_um,452376
