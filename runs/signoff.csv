name,figure,value
koocanusa_ca,bench_slice_cycles,477
koocanusa_ca,bench_slice_cycles_stress_build,1902
koocanusa_ca,bench_slice_cycles_stress_link,1950
koocanusa_ca,cell_area_um2,1.91311e+06
koocanusa_ca,core_area_um2,5.71209e+06
koocanusa_ca,die_area_um2,5.84456e+06
koocanusa_ca,excepted_endpoints,31610
koocanusa_ca,exceptions,15
koocanusa_ca,hold_slack_ns,0.062444
koocanusa_ca,max_delays_ns,67.272
koocanusa_ca,period_ns,7.272
koocanusa_ca,power_mw,72.4478
koocanusa_ca,setup_slack_ns,0.175874
koocanusa_ca,synth_cells,158425
koocanusa_ca,timed_endpoints,107112
koocanusa_ca,wire_length_um,7.34082e+06
koocanusa_ca-b,bench_slice_cycles,477
koocanusa_ca-b,bench_slice_cycles_stress_build,1902
koocanusa_ca-b,bench_slice_cycles_stress_link,1950
koocanusa_ca-b,cell_area_um2,1.91311e+06
koocanusa_ca-b,core_area_um2,5.71209e+06
koocanusa_ca-b,die_area_um2,5.84456e+06
koocanusa_ca-b,excepted_endpoints,31612
koocanusa_ca-b,exceptions,15
koocanusa_ca-b,hold_slack_ns,0.062444
koocanusa_ca-b,max_delays_ns,67.272
koocanusa_ca-b,period_ns,7.272
koocanusa_ca-b,power_mw,72.4485
koocanusa_ca-b,setup_slack_ns,0.175329
koocanusa_ca-b,synth_cells,158385
koocanusa_ca-b,timed_endpoints,107119
koocanusa_ca-b,wire_length_um,7.34724e+06
