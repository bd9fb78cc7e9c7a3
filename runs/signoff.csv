name,figure,value
kokomo_spp,bench_result_latency,2212
kokomo_spp,bench_tile_cycles,2048
kokomo_spp,cell_area_um2,1.5859e+06
kokomo_spp,core_area_um2,4.34618e+06
kokomo_spp,die_area_um2,4.53408e+06
kokomo_spp,excepted_endpoints,10081
kokomo_spp,exceptions,13
kokomo_spp,hold_slack_ns,0.060533
kokomo_spp,max_delays_ns,48.7
kokomo_spp,period_ns,8.7
kokomo_spp,power_mw,85.8287
kokomo_spp,setup_slack_ns,0.539432
kokomo_spp,synth_cells,91066
kokomo_spp,timed_endpoints,44207
kokomo_spp,wire_length_um,4.81817e+06
kokomo_spp_reset_eco,bench_result_latency,2212
kokomo_spp_reset_eco,bench_tile_cycles,2048
kokomo_spp_reset_eco,cell_area_um2,1.5859e+06
kokomo_spp_reset_eco,core_area_um2,4.34618e+06
kokomo_spp_reset_eco,die_area_um2,4.53408e+06
kokomo_spp_reset_eco,excepted_endpoints,10081
kokomo_spp_reset_eco,exceptions,13
kokomo_spp_reset_eco,hold_slack_ns,0.060533
kokomo_spp_reset_eco,max_delays_ns,48.7
kokomo_spp_reset_eco,period_ns,8.7
kokomo_spp_reset_eco,power_mw,85.8287
kokomo_spp_reset_eco,setup_slack_ns,0.539432
kokomo_spp_reset_eco,synth_cells,91066
kokomo_spp_reset_eco,timed_endpoints,44207
kokomo_spp_reset_eco,wire_length_um,4.81817e+06
