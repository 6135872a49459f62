name,figure,value
srch_engine,bench_cycles,9482
srch_engine,bench_pass_cycles,256
srch_engine,bench_power_from_ns,89303
srch_engine,bench_power_to_ns,165292
srch_engine,bench_sustained_pass_cycles,264
srch_engine,cell_area_um2,436004
srch_engine,core_area_um2,823574
srch_engine,die_area_um2,847953
srch_engine,excepted_endpoints,1330
srch_engine,exceptions,4
srch_engine,hold_slack_ns,0.070499
srch_engine,max_delays_ns,4
srch_engine,period_ns,8
srch_engine,power_mw,27.9057
srch_engine,setup_slack_ns,0.993848
srch_engine,synth_cells,18978
srch_engine,timed_endpoints,25798
srch_engine,wire_length_um,1.07373e+06
srch_engine_125mhz,bench_cycles,9482
srch_engine_125mhz,bench_pass_cycles,256
srch_engine_125mhz,bench_power_from_ns,89303
srch_engine_125mhz,bench_power_to_ns,165292
srch_engine_125mhz,bench_sustained_pass_cycles,264
srch_engine_125mhz,cell_area_um2,444100
srch_engine_125mhz,core_area_um2,823574
srch_engine_125mhz,die_area_um2,847953
srch_engine_125mhz,excepted_endpoints,1330
srch_engine_125mhz,exceptions,4
srch_engine_125mhz,hold_slack_ns,0.081364
srch_engine_125mhz,max_delays_ns,4
srch_engine_125mhz,period_ns,8
srch_engine_125mhz,power_mw,29.9143
srch_engine_125mhz,setup_slack_ns,0.858684
srch_engine_125mhz,synth_cells,19287
srch_engine_125mhz,timed_endpoints,25798
srch_engine_125mhz,wire_length_um,1.11307e+06
srch_engine_137p5mhz,bench_cycles,9481
srch_engine_137p5mhz,bench_pass_cycles,256
srch_engine_137p5mhz,bench_power_from_ns,89153
srch_engine_137p5mhz,bench_power_to_ns,158213
srch_engine_137p5mhz,bench_sustained_pass_cycles,264
srch_engine_137p5mhz,cell_area_um2,444100
srch_engine_137p5mhz,core_area_um2,823574
srch_engine_137p5mhz,die_area_um2,847953
srch_engine_137p5mhz,excepted_endpoints,1330
srch_engine_137p5mhz,exceptions,4
srch_engine_137p5mhz,hold_slack_ns,0.081364
srch_engine_137p5mhz,max_delays_ns,4
srch_engine_137p5mhz,period_ns,7.272
srch_engine_137p5mhz,power_mw,32.9081
srch_engine_137p5mhz,setup_slack_ns,0.494809
srch_engine_137p5mhz,synth_cells,19287
srch_engine_137p5mhz,timed_endpoints,25798
srch_engine_137p5mhz,wire_length_um,1.11307e+06
srch_engine_area,bench_cycles,9482
srch_engine_area,bench_pass_cycles,256
srch_engine_area,bench_power_from_ns,89303
srch_engine_area,bench_power_to_ns,165292
srch_engine_area,bench_sustained_pass_cycles,264
srch_engine_area,cell_area_um2,429216
srch_engine_area,core_area_um2,823574
srch_engine_area,die_area_um2,847953
srch_engine_area,excepted_endpoints,724
srch_engine_area,exceptions,4
srch_engine_area,hold_slack_ns,0.089265
srch_engine_area,max_delays_ns,4
srch_engine_area,period_ns,8
srch_engine_area,power_mw,28.8521
srch_engine_area,setup_slack_ns,0.903914
srch_engine_area,synth_cells,18511
srch_engine_area,timed_endpoints,24305
srch_engine_area,wire_length_um,1.09223e+06
srch_engine_eco,bench_cycles,9482
srch_engine_eco,bench_pass_cycles,256
srch_engine_eco,bench_power_from_ns,89303
srch_engine_eco,bench_power_to_ns,165292
srch_engine_eco,bench_sustained_pass_cycles,264
srch_engine_eco,cell_area_um2,442998
srch_engine_eco,core_area_um2,823574
srch_engine_eco,die_area_um2,847953
srch_engine_eco,excepted_endpoints,1330
srch_engine_eco,exceptions,4
srch_engine_eco,hold_slack_ns,0.077403
srch_engine_eco,max_delays_ns,4
srch_engine_eco,period_ns,8
srch_engine_eco,power_mw,28.8512
srch_engine_eco,setup_slack_ns,0.886757
srch_engine_eco,synth_cells,18978
srch_engine_eco,timed_endpoints,25798
srch_engine_eco,wire_length_um,1.1055e+06
srch_top,bench_cycles,9482
srch_top,bench_pass_cycles,256
srch_top,bench_power_from_ns,89303
srch_top,bench_power_to_ns,165292
srch_top,bench_sustained_pass_cycles,264
srch_top,cell_area_um2,547247
srch_top,core_area_um2,6.86847e+06
srch_top,die_area_um2,6.98396e+06
srch_top,excepted_endpoints,13780
srch_top,exceptions,14
srch_top,hold_slack_ns,0.062797
srch_top,max_delays_ns,24
srch_top,period_ns,8
srch_top,power_mw,165.299
srch_top,setup_slack_ns,0.594476
srch_top,synth_cells,17844
srch_top,timed_endpoints,45431
srch_top,wire_length_um,3.4764e+06
srch_top_125mhz,bench_cycles,9482
srch_top_125mhz,bench_pass_cycles,256
srch_top_125mhz,bench_power_from_ns,89303
srch_top_125mhz,bench_power_to_ns,165292
srch_top_125mhz,bench_sustained_pass_cycles,264
srch_top_125mhz,cell_area_um2,576094
srch_top_125mhz,core_area_um2,6.86847e+06
srch_top_125mhz,die_area_um2,6.98396e+06
srch_top_125mhz,excepted_endpoints,13996
srch_top_125mhz,exceptions,14
srch_top_125mhz,hold_slack_ns,0.080154
srch_top_125mhz,max_delays_ns,24
srch_top_125mhz,period_ns,8
srch_top_125mhz,power_mw,174.721
srch_top_125mhz,setup_slack_ns,1.09062
srch_top_125mhz,synth_cells,18644
srch_top_125mhz,timed_endpoints,45917
srch_top_125mhz,wire_length_um,3.39472e+06
srch_top_137p5mhz,bench_cycles,9481
srch_top_137p5mhz,bench_pass_cycles,256
srch_top_137p5mhz,bench_power_from_ns,89153
srch_top_137p5mhz,bench_power_to_ns,158213
srch_top_137p5mhz,bench_sustained_pass_cycles,264
srch_top_137p5mhz,cell_area_um2,576094
srch_top_137p5mhz,core_area_um2,6.86847e+06
srch_top_137p5mhz,die_area_um2,6.98396e+06
srch_top_137p5mhz,excepted_endpoints,13996
srch_top_137p5mhz,exceptions,14
srch_top_137p5mhz,hold_slack_ns,0.080154
srch_top_137p5mhz,max_delays_ns,23.272
srch_top_137p5mhz,period_ns,7.272
srch_top_137p5mhz,power_mw,192.189
srch_top_137p5mhz,setup_slack_ns,0.362616
srch_top_137p5mhz,synth_cells,18644
srch_top_137p5mhz,timed_endpoints,45917
srch_top_137p5mhz,wire_length_um,3.39472e+06
srch_top_eco,bench_cycles,9482
srch_top_eco,bench_pass_cycles,256
srch_top_eco,bench_power_from_ns,89303
srch_top_eco,bench_power_to_ns,165292
srch_top_eco,bench_sustained_pass_cycles,264
srch_top_eco,cell_area_um2,569816
srch_top_eco,core_area_um2,6.86847e+06
srch_top_eco,die_area_um2,6.98396e+06
srch_top_eco,excepted_endpoints,13780
srch_top_eco,exceptions,14
srch_top_eco,hold_slack_ns,0.1342
srch_top_eco,max_delays_ns,24
srch_top_eco,period_ns,8
srch_top_eco,power_mw,169.992
srch_top_eco,setup_slack_ns,0.299876
srch_top_eco,synth_cells,17844
srch_top_eco,timed_endpoints,45431
srch_top_eco,wire_length_um,3.50146e+06
srch_top_survivor_count,bench_cycles,9482
srch_top_survivor_count,bench_pass_cycles,256
srch_top_survivor_count,bench_power_from_ns,89303
srch_top_survivor_count,bench_power_to_ns,165292
srch_top_survivor_count,bench_sustained_pass_cycles,264
srch_top_survivor_count,cell_area_um2,572521
srch_top_survivor_count,core_area_um2,6.86847e+06
srch_top_survivor_count,die_area_um2,6.98396e+06
srch_top_survivor_count,excepted_endpoints,13860
srch_top_survivor_count,exceptions,14
srch_top_survivor_count,hold_slack_ns,0.1342
srch_top_survivor_count,max_delays_ns,24
srch_top_survivor_count,period_ns,8
srch_top_survivor_count,power_mw,169.996
srch_top_survivor_count,setup_slack_ns,0.296183
srch_top_survivor_count,synth_cells,17986
srch_top_survivor_count,timed_endpoints,45611
srch_top_survivor_count,wire_length_um,3.52518e+06
