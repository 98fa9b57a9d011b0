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
