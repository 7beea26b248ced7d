name,figure,value
acc_slice,bench_lanes,32
acc_slice,bench_reload_ar_cycles,6
acc_slice,bench_reload_tile_cycles,32
acc_slice,bench_spill_tile_cycles,32
acc_slice,cell_area_um2,17328.6
acc_slice,core_area_um2,38019.9
acc_slice,die_area_um2,38412.9
acc_slice,excepted_endpoints,0
acc_slice,exceptions,2
acc_slice,hold_slack_ns,0.004571
acc_slice,period_ns,0.709
acc_slice,power_mw,81.6542
acc_slice,setup_slack_ns,0.007082
acc_slice,synth_cells,70029
acc_slice,timed_endpoints,125982
acc_slice,wire_length_um,910296
acc_top,bench_lanes,32
acc_top,bench_reload_ar_cycles,6
acc_top,bench_reload_tile_cycles,32
acc_top,bench_spill_tile_cycles,32
acc_top,cell_area_um2,20578.1
acc_top,core_area_um2,524788
acc_top,die_area_um2,526338
acc_top,excepted_endpoints,326
acc_top,exceptions,12
acc_top,hold_slack_ns,-6.6e-05
acc_top,max_delays_ns,0.709
acc_top,period_ns,0.709
acc_top,power_mw,445.446
acc_top,reload_tile_cycles_at_32_lanes,32
acc_top,setup_slack_ns,-0.035841
acc_top,spill_tile_cycles_at_32_lanes,32
acc_top,synth_cells,58164
acc_top,timed_endpoints,125843
acc_top,wire_length_um,4.54073e+06
