name,figure,value
drz_band,bench_tile_cycles,10416
drz_band,cell_area_um2,296462
drz_band,core_area_um2,1.72016e+06
drz_band,die_area_um2,1.74436e+06
drz_band,excepted_endpoints,278
drz_band,exceptions,6
drz_band,hold_slack_ns,0.050663
drz_band,max_delays_ns,48.695
drz_band,period_ns,8.695
drz_band,power_mw,34.5624
drz_band,setup_slack_ns,1.04072
drz_band,synth_cells,14499
drz_band,timed_endpoints,10103
drz_band,wire_length_um,708927
drz_band_130,bench_tile_cycles,10416
drz_band_130,cell_area_um2,298235
drz_band_130,core_area_um2,1.72016e+06
drz_band_130,die_area_um2,1.74436e+06
drz_band_130,excepted_endpoints,278
drz_band_130,exceptions,6
drz_band_130,hold_slack_ns,0.065442
drz_band_130,max_delays_ns,47.692
drz_band_130,period_ns,7.692
drz_band_130,power_mw,39.29
drz_band_130,setup_slack_ns,0.178824
drz_band_130,synth_cells,14499
drz_band_130,timed_endpoints,10103
drz_band_130,wire_length_um,717607
drz_band_1_3,bench_tile_cycles,10416
drz_band_1_3,cell_area_um2,301842
drz_band_1_3,core_area_um2,1.72016e+06
drz_band_1_3,die_area_um2,1.74436e+06
drz_band_1_3,excepted_endpoints,278
drz_band_1_3,exceptions,6
drz_band_1_3,hold_slack_ns,0.070804
drz_band_1_3,max_delays_ns,47.692
drz_band_1_3,period_ns,7.692
drz_band_1_3,power_mw,39.1976
drz_band_1_3,setup_slack_ns,0.158519
drz_band_1_3,synth_cells,14499
drz_band_1_3,timed_endpoints,10103
drz_band_1_3,wire_length_um,721302
drz_band_1_5,bench_mbist_cycles,10762
drz_band_1_5,bench_tile_cycles,10416
drz_band_1_5,cell_area_um2,306058
drz_band_1_5,core_area_um2,1.73143e+06
drz_band_1_5,die_area_um2,1.75574e+06
drz_band_1_5,excepted_endpoints,366
drz_band_1_5,exceptions,6
drz_band_1_5,hold_slack_ns,0.065285
drz_band_1_5,max_delays_ns,48.695
drz_band_1_5,period_ns,8.695
drz_band_1_5,power_mw,35.2985
drz_band_1_5,setup_slack_ns,1.09519
drz_band_1_5,synth_cells,14819
drz_band_1_5,timed_endpoints,10593
drz_band_1_5,wire_length_um,770258
drz_band_t64,bench_tile_cycles,19632
drz_band_t64,cell_area_um2,303497
drz_band_t64,core_area_um2,2.59551e+06
drz_band_t64,die_area_um2,2.62546e+06
drz_band_t64,excepted_endpoints,278
drz_band_t64,exceptions,6
drz_band_t64,hold_slack_ns,0.069549
drz_band_t64,max_delays_ns,48.695
drz_band_t64,period_ns,8.695
drz_band_t64,power_mw,47.5512
drz_band_t64,setup_slack_ns,0.353982
drz_band_t64,synth_cells,14494
drz_band_t64,timed_endpoints,10203
drz_band_t64,wire_length_um,797805
drz_band_t64_1_6,bench_mbist_cycles,21514
drz_band_t64_1_6,bench_tile_cycles,19632
drz_band_t64_1_6,cell_area_um2,308098
drz_band_t64_1_6,core_area_um2,2.60906e+06
drz_band_t64_1_6,die_area_um2,2.63913e+06
drz_band_t64_1_6,excepted_endpoints,370
drz_band_t64_1_6,exceptions,6
drz_band_t64_1_6,hold_slack_ns,0.059085
drz_band_t64_1_6,max_delays_ns,48.695
drz_band_t64_1_6,period_ns,8.695
drz_band_t64_1_6,power_mw,47.5886
drz_band_t64_1_6,setup_slack_ns,0.227002
drz_band_t64_1_6,synth_cells,14877
drz_band_t64_1_6,timed_endpoints,10713
drz_band_t64_1_6,wire_length_um,851181
drz_top,bench_tile_cycles,10416
drz_top,cell_area_um2,76812.6
drz_top,core_area_um2,1.1173e+07
drz_top,die_area_um2,1.13134e+07
drz_top,excepted_endpoints,1388
drz_top,exceptions,10
drz_top,hold_slack_ns,0.061878
drz_top,max_delays_ns,48.695
drz_top,period_ns,8.695
drz_top,power_mw,142.269
drz_top,setup_slack_ns,2.45758
drz_top,synth_cells,1474
drz_top,timed_endpoints,5227
drz_top,wire_length_um,667591
drz_top_130,bench_tile_cycles,10416
drz_top_130,cell_area_um2,77119.3
drz_top_130,core_area_um2,1.1173e+07
drz_top_130,die_area_um2,1.13134e+07
drz_top_130,excepted_endpoints,1420
drz_top_130,exceptions,10
drz_top_130,hold_slack_ns,0.11361
drz_top_130,max_delays_ns,47.692
drz_top_130,period_ns,7.692
drz_top_130,power_mw,162.133
drz_top_130,setup_slack_ns,1.30327
drz_top_130,synth_cells,1538
drz_top_130,timed_endpoints,5323
drz_top_130,wire_length_um,660897
drz_top_1_3,bench_tile_cycles,10416
drz_top_1_3,cell_area_um2,77787
drz_top_1_3,core_area_um2,1.1173e+07
drz_top_1_3,die_area_um2,1.13134e+07
drz_top_1_3,excepted_endpoints,1420
drz_top_1_3,exceptions,10
drz_top_1_3,hold_slack_ns,0.077902
drz_top_1_3,max_delays_ns,47.692
drz_top_1_3,period_ns,7.692
drz_top_1_3,power_mw,161.557
drz_top_1_3,setup_slack_ns,1.22663
drz_top_1_3,synth_cells,1538
drz_top_1_3,timed_endpoints,5323
drz_top_1_3,wire_length_um,660536
drz_top_1_3_eco,bench_tile_cycles,10416
drz_top_1_3_eco,cell_area_um2,77787
drz_top_1_3_eco,core_area_um2,1.1173e+07
drz_top_1_3_eco,die_area_um2,1.13134e+07
drz_top_1_3_eco,excepted_endpoints,1420
drz_top_1_3_eco,exceptions,10
drz_top_1_3_eco,hold_slack_ns,0.077771
drz_top_1_3_eco,max_delays_ns,47.692
drz_top_1_3_eco,period_ns,7.692
drz_top_1_3_eco,power_mw,161.558
drz_top_1_3_eco,setup_slack_ns,1.22658
drz_top_1_3_eco,synth_cells,1544
drz_top_1_3_eco,timed_endpoints,5323
drz_top_1_3_eco,wire_length_um,662971
drz_top_1_5,bench_mbist_cycles,10762
drz_top_1_5,bench_tile_cycles,10416
drz_top_1_5,cell_area_um2,83495.1
drz_top_1_5,core_area_um2,1.1173e+07
drz_top_1_5,die_area_um2,1.13134e+07
drz_top_1_5,excepted_endpoints,1512
drz_top_1_5,exceptions,10
drz_top_1_5,hold_slack_ns,0.091814
drz_top_1_5,max_delays_ns,48.695
drz_top_1_5,period_ns,8.695
drz_top_1_5,power_mw,145.622
drz_top_1_5,setup_slack_ns,1.6689
drz_top_1_5,synth_cells,1638
drz_top_1_5,timed_endpoints,5539
drz_top_1_5,wire_length_um,733262
drz_top_eco,bench_tile_cycles,10416
drz_top_eco,cell_area_um2,78492.8
drz_top_eco,core_area_um2,1.1173e+07
drz_top_eco,die_area_um2,1.13134e+07
drz_top_eco,excepted_endpoints,1420
drz_top_eco,exceptions,10
drz_top_eco,hold_slack_ns,0.061696
drz_top_eco,max_delays_ns,48.695
drz_top_eco,period_ns,8.695
drz_top_eco,power_mw,142.365
drz_top_eco,setup_slack_ns,2.43964
drz_top_eco,synth_cells,1538
drz_top_eco,timed_endpoints,5323
drz_top_eco,wire_length_um,673197
drz_top_t64,bench_tile_cycles,19632
drz_top_t64,cell_area_um2,85730.4
drz_top_t64,core_area_um2,1.58216e+07
drz_top_t64,die_area_um2,1.59886e+07
drz_top_t64,excepted_endpoints,1432
drz_top_t64,exceptions,10
drz_top_t64,hold_slack_ns,0.098826
drz_top_t64,max_delays_ns,48.695
drz_top_t64,period_ns,8.695
drz_top_t64,power_mw,195.487
drz_top_t64,setup_slack_ns,1.59192
drz_top_t64,synth_cells,1559
drz_top_t64,timed_endpoints,5367
drz_top_t64,wire_length_um,777858
drz_top_t64_1_6,bench_mbist_cycles,21514
drz_top_t64_1_6,bench_tile_cycles,19632
drz_top_t64_1_6,cell_area_um2,88800.4
drz_top_t64_1_6,core_area_um2,1.58216e+07
drz_top_t64_1_6,die_area_um2,1.59886e+07
drz_top_t64_1_6,excepted_endpoints,1520
drz_top_t64_1_6,exceptions,10
drz_top_t64_1_6,hold_slack_ns,0.061755
drz_top_t64_1_6,max_delays_ns,48.695
drz_top_t64_1_6,period_ns,8.695
drz_top_t64_1_6,power_mw,195.2
drz_top_t64_1_6,setup_slack_ns,1.50085
drz_top_t64_1_6,synth_cells,1656
drz_top_t64_1_6,timed_endpoints,5583
drz_top_t64_1_6,wire_length_um,808146
