name,figure,value
spgemm_pe,bench_cycles,6689
spgemm_pe,bench_products_per_cycle,4.9
spgemm_pe,cell_area_um2,13549.4
spgemm_pe,core_area_um2,33607.1
spgemm_pe,die_area_um2,34491
spgemm_pe,excepted_endpoints,0
spgemm_pe,exceptions,4
spgemm_pe,hold_slack_ns,0.009054
spgemm_pe,period_ns,1.176
spgemm_pe,power_mw,56.9214
spgemm_pe,setup_slack_ns,0.127473
spgemm_pe,synth_cells,60354
spgemm_pe,timed_endpoints,96250
spgemm_pe,wire_length_um,525159
spgemm_pe_eco,bench_cycles,6689
spgemm_pe_eco,bench_products_per_cycle,4.9
spgemm_pe_eco,cell_area_um2,13549.4
spgemm_pe_eco,core_area_um2,33607.1
spgemm_pe_eco,die_area_um2,34491
spgemm_pe_eco,eco_cells_changed,0
spgemm_pe_eco,excepted_endpoints,0
spgemm_pe_eco,exceptions,4
spgemm_pe_eco,hold_slack_ns,0.009052
spgemm_pe_eco,period_ns,1.176
spgemm_pe_eco,power_mw,56.9275
spgemm_pe_eco,setup_slack_ns,0.127552
spgemm_pe_eco,synth_cells,60370
spgemm_pe_eco,timed_endpoints,96250
spgemm_pe_eco,wire_length_um,526275
spgemm_tile,bench_cycles,6689
spgemm_tile,bench_products_per_cycle,4.9
spgemm_tile,cell_area_um2,18205.6
spgemm_tile,core_area_um2,228571
spgemm_tile,die_area_um2,230687
spgemm_tile,excepted_endpoints,3466
spgemm_tile,exceptions,14
spgemm_tile,hold_slack_ns,0.007473
spgemm_tile,max_delays_ns,1.176
spgemm_tile,multicycles,3
spgemm_tile,period_ns,1.176
spgemm_tile,power_mw,315.099
spgemm_tile,setup_slack_ns,0.030559
spgemm_tile,synth_cells,69510
spgemm_tile,timed_endpoints,107308
spgemm_tile,wire_length_um,2.08201e+06
spgemm_tile_eco,bench_cycles,6689
spgemm_tile_eco,bench_products_per_cycle,4.9
spgemm_tile_eco,cell_area_um2,18206.3
spgemm_tile_eco,core_area_um2,228571
spgemm_tile_eco,die_area_um2,230687
spgemm_tile_eco,eco_cells_changed,9
spgemm_tile_eco,excepted_endpoints,3466
spgemm_tile_eco,exceptions,14
spgemm_tile_eco,hold_slack_ns,0.007473
spgemm_tile_eco,max_delays_ns,1.176
spgemm_tile_eco,multicycles,3
spgemm_tile_eco,period_ns,1.176
spgemm_tile_eco,power_mw,315.123
spgemm_tile_eco,setup_slack_ns,0.030559
spgemm_tile_eco,synth_cells,69510
spgemm_tile_eco,timed_endpoints,107308
spgemm_tile_eco,wire_length_um,2.08202e+06
