name,figure,value
lto,bench_pass_cycles,35096
lto,cell_area_um2,12251.4
lto,core_area_um2,34589.1
lto,die_area_um2,35420.1
lto,excepted_endpoints,372
lto,exceptions,29
lto,hold_slack_ns,0.003866
lto,max_delays_ns,7.3812
lto,period_ns,1.1765
lto,power_mw,59.9452
lto,setup_slack_ns,0.011964
lto,synth_cells,91555
lto,timed_endpoints,72741
lto,wire_length_um,577216
lto_eco,bench_pass_cycles,35096
lto_eco,cell_area_um2,12364.6
lto_eco,core_area_um2,34589.1
lto_eco,die_area_um2,35420.1
lto_eco,excepted_endpoints,372
lto_eco,exceptions,30
lto_eco,hold_slack_ns,0.001917
lto_eco,max_delays_ns,7.3812
lto_eco,period_ns,1.1765
lto_eco,power_mw,60.1585
lto_eco,setup_slack_ns,0.015237
lto_eco,synth_cells,91267
lto_eco,timed_endpoints,62629
lto_eco,wire_length_um,609908
