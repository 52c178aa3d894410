name,figure,value
arlon_cov,bench_cycles_per_snapshot,20
arlon_cov,cell_area_um2,645417
arlon_cov,core_area_um2,2.76572e+06
arlon_cov,die_area_um2,2.86879e+06
arlon_cov,die_aspect,1.29337
arlon_cov,excepted_endpoints,670
arlon_cov,exceptions,16
arlon_cov,hold_slack_ns,0.043633
arlon_cov,max_delays_ns,33.284
arlon_cov,period_ns,7.142
arlon_cov,power_mw,57.8478
arlon_cov,setup_slack_ns,0.064062
arlon_cov,synth_cells,38160
arlon_cov,timed_endpoints,22230
arlon_cov,wire_length_um,3.37242e+06
