name,figure,value
zcr,bench_cycles,19689
zcr,bench_latency_cycles,26
zcr,bench_pixels_per_cycle,1
zcr,cell_area_um2,13542.8
zcr,core_area_um2,50075.6
zcr,die_area_um2,52508.9
zcr,excepted_endpoints,320
zcr,exceptions,23
zcr,hold_slack_ns,0.003404
zcr,max_delays_ns,0.952
zcr,period_ns,0.952
zcr,power_mw,68.6948
zcr,setup_slack_ns,0.032678
zcr,synth_cells,74277
zcr,timed_endpoints,89664
zcr,wire_length_um,570313
zcr_eco,bench_cycles,19763
zcr_eco,bench_latency_cycles,26
zcr_eco,bench_pixels_per_cycle,1
zcr_eco,cell_area_um2,13575.4
zcr_eco,core_area_um2,50075.6
zcr_eco,die_area_um2,52508.9
zcr_eco,excepted_endpoints,322
zcr_eco,exceptions,23
zcr_eco,hold_slack_ns,0.003404
zcr_eco,max_delays_ns,0.952
zcr_eco,period_ns,0.952
zcr_eco,power_mw,68.6706
zcr_eco,setup_slack_ns,0.033032
zcr_eco,synth_cells,74569
zcr_eco,timed_endpoints,89735
zcr_eco,wire_length_um,574763
