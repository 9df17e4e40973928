name,figure,value
dsfb,bench_hit_latency_cycles,6
dsfb,bench_one_tile_read_quads_per_cycle,1
dsfb,bench_one_tile_write_quads_per_cycle,1
dsfb,bench_read_quads_per_cycle,0.948
dsfb,bench_write_quads_per_cycle,0.989
dsfb,cell_area_um2,11360.6
dsfb,core_area_um2,34292.2
dsfb,die_area_um2,35943.8
dsfb,excepted_endpoints,1348
dsfb,exceptions,10
dsfb,hold_slack_ns,0.010995
dsfb,max_delays_ns,11.111
dsfb,period_ns,1.111
dsfb,power_mw,140.975
dsfb,setup_slack_ns,0.068016
dsfb,synth_cells,58293
dsfb,timed_endpoints,60304
dsfb,wire_length_um,757093
dsfb_1g,bench_hit_latency_cycles,6
dsfb_1g,bench_one_tile_read_quads_per_cycle,1
dsfb_1g,bench_one_tile_write_quads_per_cycle,1
dsfb_1g,bench_read_quads_per_cycle,0.948
dsfb_1g,bench_write_quads_per_cycle,0.989
dsfb_1g,cell_area_um2,11405
dsfb_1g,core_area_um2,34292.2
dsfb_1g,die_area_um2,35943.8
dsfb_1g,excepted_endpoints,1352
dsfb_1g,exceptions,10
dsfb_1g,hold_slack_ns,0.009902
dsfb_1g,max_delays_ns,11
dsfb_1g,period_ns,1
dsfb_1g,power_mw,150.565
dsfb_1g,setup_slack_ns,0.027872
dsfb_1g,synth_cells,57831
dsfb_1g,timed_endpoints,60264
dsfb_1g,wire_length_um,775694
dsfb_compact,bench_hit_latency_cycles,6
dsfb_compact,bench_one_tile_read_quads_per_cycle,0.971
dsfb_compact,bench_one_tile_write_quads_per_cycle,1
dsfb_compact,bench_read_quads_per_cycle,0.928
dsfb_compact,bench_release_read_quads_per_cycle,0.948
dsfb_compact,bench_release_registrations_per_cycle,0.987
dsfb_compact,bench_release_write_quads_per_cycle,0.951
dsfb_compact,bench_write_quads_per_cycle,0.99
dsfb_compact,cell_area_um2,11294.7
dsfb_compact,core_area_um2,27191.1
dsfb_compact,die_area_um2,28665.4
dsfb_compact,excepted_endpoints,1356
dsfb_compact,exceptions,10
dsfb_compact,hold_slack_ns,0.01197
dsfb_compact,max_delays_ns,11.111
dsfb_compact,period_ns,1.111
dsfb_compact,power_mw,140.578
dsfb_compact,setup_slack_ns,0.051052
dsfb_compact,synth_cells,57946
dsfb_compact,timed_endpoints,60628
dsfb_compact,wire_length_um,718608
dsfb_eco1,bench_hit_latency_cycles,6
dsfb_eco1,bench_one_tile_read_quads_per_cycle,1
dsfb_eco1,bench_one_tile_write_quads_per_cycle,1
dsfb_eco1,bench_read_quads_per_cycle,0.948
dsfb_eco1,bench_write_quads_per_cycle,0.989
dsfb_eco1,cell_area_um2,11362.6
dsfb_eco1,core_area_um2,34292.2
dsfb_eco1,die_area_um2,35943.8
dsfb_eco1,excepted_endpoints,1352
dsfb_eco1,exceptions,10
dsfb_eco1,hold_slack_ns,0.010995
dsfb_eco1,max_delays_ns,11.111
dsfb_eco1,period_ns,1.111
dsfb_eco1,power_mw,140.977
dsfb_eco1,setup_slack_ns,0.038809
dsfb_eco1,synth_cells,57393
dsfb_eco1,timed_endpoints,60308
dsfb_eco1,wire_length_um,757246
dsfb_eco2,bench_hit_latency_cycles,6
dsfb_eco2,bench_one_tile_read_quads_per_cycle,1
dsfb_eco2,bench_one_tile_write_quads_per_cycle,1
dsfb_eco2,bench_read_quads_per_cycle,0.948
dsfb_eco2,bench_release_read_quads_per_cycle,0.943
dsfb_eco2,bench_release_registrations_per_cycle,0.988
dsfb_eco2,bench_release_write_quads_per_cycle,0.979
dsfb_eco2,bench_write_quads_per_cycle,0.989
dsfb_eco2,cell_area_um2,11507.7
dsfb_eco2,core_area_um2,34292.2
dsfb_eco2,die_area_um2,35943.8
dsfb_eco2,excepted_endpoints,1356
dsfb_eco2,exceptions,10
dsfb_eco2,hold_slack_ns,0.013282
dsfb_eco2,max_delays_ns,11.111
dsfb_eco2,period_ns,1.111
dsfb_eco2,power_mw,141.064
dsfb_eco2,setup_slack_ns,0.037064
dsfb_eco2,synth_cells,58939
dsfb_eco2,timed_endpoints,60586
dsfb_eco2,wire_length_um,766194
dsfb_parity,bench_hit_latency_cycles,6
dsfb_parity,bench_one_tile_read_quads_per_cycle,0.971
dsfb_parity,bench_one_tile_write_quads_per_cycle,1
dsfb_parity,bench_parity_flips_injected,544
dsfb_parity,bench_parity_flips_missed,0
dsfb_parity,bench_read_quads_per_cycle,0.928
dsfb_parity,bench_release_read_quads_per_cycle,0.921
dsfb_parity,bench_release_registrations_per_cycle,0.979
dsfb_parity,bench_release_write_quads_per_cycle,0.951
dsfb_parity,bench_write_quads_per_cycle,0.99
dsfb_parity,cell_area_um2,11713.3
dsfb_parity,core_area_um2,34292.2
dsfb_parity,die_area_um2,35943.8
dsfb_parity,excepted_endpoints,1512
dsfb_parity,exceptions,10
dsfb_parity,hold_slack_ns,0.012181
dsfb_parity,max_delays_ns,11.111
dsfb_parity,period_ns,1.111
dsfb_parity,power_mw,143.091
dsfb_parity,setup_slack_ns,0.066495
dsfb_parity,synth_cells,59648
dsfb_parity,timed_endpoints,62212
dsfb_parity,wire_length_um,778551
dsfb_spare,bench_hit_latency_cycles,6
dsfb_spare,bench_one_tile_read_quads_per_cycle,1
dsfb_spare,bench_one_tile_write_quads_per_cycle,1
dsfb_spare,bench_read_quads_per_cycle,0.948
dsfb_spare,bench_write_quads_per_cycle,0.989
dsfb_spare,cell_area_um2,11507.7
dsfb_spare,core_area_um2,34292.2
dsfb_spare,die_area_um2,35943.8
dsfb_spare,excepted_endpoints,1352
dsfb_spare,exceptions,10
dsfb_spare,hold_slack_ns,0.013282
dsfb_spare,max_delays_ns,11.111
dsfb_spare,period_ns,1.111
dsfb_spare,power_mw,141.064
dsfb_spare,setup_slack_ns,0.044105
dsfb_spare,synth_cells,57393
dsfb_spare,timed_endpoints,60584
dsfb_spare,wire_length_um,766001
