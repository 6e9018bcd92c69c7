name,figure,value
ccal_tile,bench_selftest_end_ns,3249.5
ccal_tile,bench_selftest_start_ns,50.5
ccal_tile,bench_tile_latency_cycles,4
ccal_tile,cell_area_um2,6640.61
ccal_tile,core_area_um2,10358.9
ccal_tile,die_area_um2,10830.2
ccal_tile,excepted_endpoints,0
ccal_tile,exceptions,2
ccal_tile,hold_slack_ns,0.005299
ccal_tile,period_ns,1
ccal_tile,power_mw,41.5296
ccal_tile,setup_slack_ns,0.012251
ccal_tile,synth_cells,40859
ccal_tile,timed_endpoints,25288
ccal_tile,wire_length_um,319340
