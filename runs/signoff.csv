name,figure,value
eboli_seam,bench_cycles,68424
eboli_seam,bench_mpixels_per_s,604.5
eboli_seam,bench_traffic_end_ns,54321.2
eboli_seam,bench_traffic_start_ns,115.6
eboli_seam,cell_area_um2,15260.2
eboli_seam,core_area_um2,60991.1
eboli_seam,die_area_um2,62955.2
eboli_seam,excepted_endpoints,308
eboli_seam,exceptions,14
eboli_seam,hold_slack_ns,0.009006
eboli_seam,max_delays_ns,0.8
eboli_seam,period_ns,0.8
eboli_seam,power_mw,191.52
eboli_seam,setup_slack_ns,0.021568
eboli_seam,synth_cells,84742
eboli_seam,timed_endpoints,83326
eboli_seam,wire_length_um,917389
eboli_seam_eco,bench_cycles,68424
eboli_seam_eco,bench_mpixels_per_s,604.5
eboli_seam_eco,bench_traffic_end_ns,54321.2
eboli_seam_eco,bench_traffic_start_ns,115.6
eboli_seam_eco,cell_area_um2,15344.9
eboli_seam_eco,core_area_um2,60991.1
eboli_seam_eco,die_area_um2,62955.2
eboli_seam_eco,excepted_endpoints,340
eboli_seam_eco,exceptions,14
eboli_seam_eco,hold_slack_ns,0.003878
eboli_seam_eco,max_delays_ns,0.8
eboli_seam_eco,period_ns,0.8
eboli_seam_eco,power_mw,191.745
eboli_seam_eco,setup_slack_ns,0.021944
eboli_seam_eco,synth_cells,84498
eboli_seam_eco,timed_endpoints,83562
eboli_seam_eco,wire_length_um,942387
