name,figure,value
spgemm_pe,bench_cycles,8215
spgemm_pe,bench_products_per_cycle,3.99
spgemm_pe,cell_area_um2,10671
spgemm_pe,core_area_um2,31883.7
spgemm_pe,die_area_um2,32748.8
spgemm_pe,excepted_endpoints,0
spgemm_pe,exceptions,4
spgemm_pe,hold_slack_ns,0.007811
spgemm_pe,period_ns,1.176
spgemm_pe,power_mw,53.1259
spgemm_pe,setup_slack_ns,0.053475
spgemm_pe,synth_cells,49117
spgemm_pe,timed_endpoints,75858
spgemm_pe,wire_length_um,381350
