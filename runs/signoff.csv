name,figure,value
ccal48_tile,bench_selftest_end_ns,3802.5
ccal48_tile,bench_selftest_start_ns,61.5
ccal48_tile,bench_tile_latency_cycles,4
ccal48_tile,cell_area_um2,8105.65
ccal48_tile,core_area_um2,12649.5
ccal48_tile,die_area_um2,13169.9
ccal48_tile,excepted_endpoints,0
ccal48_tile,exceptions,2
ccal48_tile,hold_slack_ns,0.002295
ccal48_tile,period_ns,1
ccal48_tile,power_mw,58.7849
ccal48_tile,setup_slack_ns,0.027448
ccal48_tile,synth_cells,50374
ccal48_tile,timed_endpoints,30240
ccal48_tile,wire_length_um,416199
ccal48_top,bench_block_latency_cycles,6
ccal48_top,bench_row_drain_cycles,48
ccal48_top,bench_selftest_end_ns,5457.7
ccal48_top,bench_selftest_start_ns,4113.7
ccal48_top,bench_stream_first_beat_cycles,6
ccal48_top,bench_stream_row_drain_cycles,48
ccal48_top,bench_tile_columns,48
ccal48_top,cell_area_um2,2855.87
ccal48_top,core_area_um2,129998
ccal48_top,die_area_um2,131069
ccal48_top,excepted_endpoints,996
ccal48_top,exceptions,17
ccal48_top,hold_slack_ns,0.009106
ccal48_top,max_delays_ns,1
ccal48_top,period_ns,1
ccal48_top,power_mw,477.259
ccal48_top,row_drain_excess_cycles,0
ccal48_top,setup_slack_ns,0.001667
ccal48_top,synth_cells,10869
ccal48_top,timed_endpoints,21737
ccal48_top,wire_length_um,251484
ccal_tile,bench_selftest_end_ns,3170.5
ccal_tile,bench_selftest_start_ns,53.5
ccal_tile,bench_tile_latency_cycles,4
ccal_tile,cell_area_um2,6711.63
ccal_tile,core_area_um2,10358.9
ccal_tile,die_area_um2,10830.2
ccal_tile,excepted_endpoints,0
ccal_tile,exceptions,2
ccal_tile,hold_slack_ns,0.004921
ccal_tile,period_ns,1
ccal_tile,power_mw,45.6851
ccal_tile,setup_slack_ns,0.014876
ccal_tile,synth_cells,41682
ccal_tile,timed_endpoints,25292
ccal_tile,wire_length_um,325937
ccal_top,bench_block_latency_cycles,5
ccal_top,bench_row_drain_cycles,40
ccal_top,bench_selftest_end_ns,4883.7
ccal_top,bench_selftest_start_ns,3763.7
ccal_top,bench_stream_first_beat_cycles,5
ccal_top,bench_stream_row_drain_cycles,40
ccal_top,bench_tile_columns,40
ccal_top,cell_area_um2,2558.4
ccal_top,core_area_um2,109118
ccal_top,die_area_um2,110092
ccal_top,excepted_endpoints,996
ccal_top,exceptions,17
ccal_top,hold_slack_ns,0.010063
ccal_top,max_delays_ns,1
ccal_top,period_ns,1
ccal_top,power_mw,370.945
ccal_top,row_drain_excess_cycles,0
ccal_top,setup_slack_ns,0.005806
ccal_top,synth_cells,10228
ccal_top,timed_endpoints,19099
ccal_top,wire_length_um,226131
