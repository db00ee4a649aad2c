name,figure,value
raster_slice,bench_cycles,86911
raster_slice,bench_first_touch_span_cycles,2324
raster_slice,bench_span_cycles,100
raster_slice,bench_workload_from_ns,170069
raster_slice,bench_workload_to_ns,544729
raster_slice,cell_area_um2,459330
raster_slice,core_area_um2,1.12776e+06
raster_slice,die_area_um2,1.13464e+06
raster_slice,excepted_endpoints,0
raster_slice,exceptions,7
raster_slice,hold_slack_ns,0.098874
raster_slice,period_ns,6.451
raster_slice,power_mw,32.2518
raster_slice,setup_slack_ns,0.493292
raster_slice,synth_cells,21473
raster_slice,timed_endpoints,39826
raster_slice,wire_length_um,1.60383e+06
scarab_rast,bench_cycles,86911
scarab_rast,bench_first_touch_span_cycles,2324
scarab_rast,bench_span_cycles,100
scarab_rast,bench_workload_from_ns,170069
scarab_rast,bench_workload_to_ns,544729
scarab_rast,cell_area_um2,1.50952e+06
scarab_rast,core_area_um2,2.24878e+06
scarab_rast,die_area_um2,6.99934e+06
scarab_rast,excepted_endpoints,42431
scarab_rast,exceptions,34
scarab_rast,hold_slack_ns,0.073085
scarab_rast,max_delays_ns,101.902
scarab_rast,multicycles,7
scarab_rast,period_ns,6.451
scarab_rast,power_mw,216.992
scarab_rast,setup_slack_ns,0.208752
scarab_rast,synth_cells,84784
scarab_rast,timed_endpoints,108549
scarab_rast,wire_length_um,5.70216e+06
