name,figure,value
drz_band,bench_tile_cycles,10416
drz_band,cell_area_um2,296468
drz_band,core_area_um2,1.72016e+06
drz_band,die_area_um2,1.74436e+06
drz_band,excepted_endpoints,278
drz_band,exceptions,6
drz_band,hold_slack_ns,0.07611
drz_band,max_delays_ns,48.695
drz_band,period_ns,8.695
drz_band,power_mw,34.4813
drz_band,setup_slack_ns,1.12406
drz_band,synth_cells,14499
drz_band,timed_endpoints,10103
drz_band,wire_length_um,711676
