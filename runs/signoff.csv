name,figure,value
lto,bench_columns,16
lto,bench_sweep_cycles,2048
lto,bench_sweep_from_ns,31598
lto,bench_sweep_to_ns,42700
lto,cell_area_um2,14120.7
lto,core_area_um2,34390.1
lto,die_area,36057.6
lto,die_area_um2,36057.6
lto,die_aspect,1.6
lto,excepted_endpoints,3073
lto,exceptions,18
lto,hold_slack_ns,0.006593
lto,max_delays_ns,0.9
lto,period_ns,0.9035
lto,power_mw,55.2709
lto,setup_slack_ns,0.002943
lto,sweep_throughput,32768
lto,synth_cells,89022
lto,timed_endpoints,55629
lto,wire_length_um,917711
