name,figure,value
lto,bench_pass_cycles,35096
lto,cell_area_um2,12488.2
lto,core_area_um2,34708.3
lto,die_area_um2,35540.7
lto,excepted_endpoints,388
lto,exceptions,34
lto,hold_slack_ns,-0.167012
lto,max_delays_ns,7.3812
lto,period_ns,1.1765
lto,power_mw,60.3461
lto,setup_slack_ns,0.006647
lto,synth_cells,92356
lto,timed_endpoints,41750
lto,wire_length_um,592876
