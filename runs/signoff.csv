name,figure,value
zcr,bench_cycles,20212
zcr,bench_latency_cycles,26
zcr,bench_pixels_per_cycle,1
zcr,cell_area_um2,13671.4
zcr,core_area_um2,50075.6
zcr,die_area_um2,52508.9
zcr,excepted_endpoints,320
zcr,exceptions,23
zcr,hold_slack_ns,0.009777
zcr,max_delays_ns,0.87
zcr,period_ns,0.87
zcr,power_mw,52.8582
zcr,setup_slack_ns,0.024976
zcr,synth_cells,74561
zcr,timed_endpoints,89769
zcr,wire_length_um,573622
zcr_compact,bench_cycles,20212
zcr_compact,bench_latency_cycles,26
zcr_compact,bench_pixels_per_cycle,1
zcr_compact,cell_area_um2,13737.9
zcr_compact,core_area_um2,39849.9
zcr_compact,die_area_um2,41889
zcr_compact,excepted_endpoints,320
zcr_compact,exceptions,23
zcr_compact,hold_slack_ns,0.007466
zcr_compact,max_delays_ns,0.87
zcr_compact,period_ns,0.87
zcr_compact,power_mw,53.3447
zcr_compact,setup_slack_ns,0.021947
zcr_compact,synth_cells,74561
zcr_compact,timed_endpoints,89769
zcr_compact,wire_length_um,533670
zcr_sram64,bench_cycles,20212
zcr_sram64,bench_latency_cycles,26
zcr_sram64,bench_pixels_per_cycle,1
zcr_sram64,cell_area_um2,13745.1
zcr_sram64,core_area_um2,50075.6
zcr_sram64,die_area_um2,52508.9
zcr_sram64,excepted_endpoints,320
zcr_sram64,exceptions,23
zcr_sram64,hold_slack_ns,0.004374
zcr_sram64,max_delays_ns,0.87
zcr_sram64,period_ns,0.87
zcr_sram64,power_mw,85.9476
zcr_sram64,setup_slack_ns,0.027786
zcr_sram64,synth_cells,74258
zcr_sram64,timed_endpoints,89969
zcr_sram64,wire_length_um,596291
