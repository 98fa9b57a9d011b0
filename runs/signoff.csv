name,figure,value
zcr,bench_cycles,20212
zcr,bench_latency_cycles,26
zcr,bench_pixels_per_cycle,1
zcr,cell_area_um2,13773.7
zcr,core_area_um2,50075.6
zcr,die_area_um2,52508.9
zcr,excepted_endpoints,316
zcr,exceptions,23
zcr,hold_slack_ns,0.008813
zcr,max_delays_ns,0.87
zcr,period_ns,0.87
zcr,power_mw,53.3585
zcr,setup_slack_ns,0.031253
zcr,synth_cells,74363
zcr,timed_endpoints,89771
zcr,wire_length_um,583557
zcr_compact,bench_cycles,20212
zcr_compact,bench_latency_cycles,26
zcr_compact,bench_pixels_per_cycle,1
zcr_compact,cell_area_um2,13767
zcr_compact,core_area_um2,39849.9
zcr_compact,die_area_um2,41889
zcr_compact,excepted_endpoints,316
zcr_compact,exceptions,23
zcr_compact,hold_slack_ns,0.00818
zcr_compact,max_delays_ns,0.87
zcr_compact,period_ns,0.87
zcr_compact,power_mw,53.1856
zcr_compact,setup_slack_ns,0.019186
zcr_compact,synth_cells,74363
zcr_compact,timed_endpoints,89771
zcr_compact,wire_length_um,534581
zcr_sram64,bench_cycles,20212
zcr_sram64,bench_latency_cycles,26
zcr_sram64,bench_pixels_per_cycle,1
zcr_sram64,cell_area_um2,13661.5
zcr_sram64,core_area_um2,50075.6
zcr_sram64,die_area_um2,52508.9
zcr_sram64,excepted_endpoints,316
zcr_sram64,exceptions,23
zcr_sram64,hold_slack_ns,0.009544
zcr_sram64,max_delays_ns,0.87
zcr_sram64,period_ns,0.87
zcr_sram64,power_mw,85.8868
zcr_sram64,setup_slack_ns,0.031051
zcr_sram64,synth_cells,73957
zcr_sram64,timed_endpoints,89971
zcr_sram64,wire_length_um,573488
