name,figure,value
arlon_cov,bench_cycles_per_snapshot,20
arlon_cov,cell_area_um2,650475
arlon_cov,core_area_um2,2.76572e+06
arlon_cov,die_area_um2,2.86879e+06
arlon_cov,die_aspect,1.29337
arlon_cov,excepted_endpoints,676
arlon_cov,exceptions,15
arlon_cov,hold_slack_ns,0.067816
arlon_cov,max_delays_ns,33.284
arlon_cov,period_ns,7.142
arlon_cov,power_mw,59.5093
arlon_cov,setup_slack_ns,0.065538
arlon_cov,synth_cells,38248
arlon_cov,timed_endpoints,26479
arlon_cov,wire_length_um,3.37757e+06
