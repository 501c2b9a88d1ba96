name,figure,value
koocanusa_ca,bench_slice_cycles,477
koocanusa_ca,bench_slice_cycles_stress_build,1902
koocanusa_ca,bench_slice_cycles_stress_link,1950
koocanusa_ca,cell_area_um2,2.05076e+06
koocanusa_ca,core_area_um2,6.04363e+06
koocanusa_ca,die_area_um2,6.18043e+06
koocanusa_ca,excepted_endpoints,314
koocanusa_ca,exceptions,16
koocanusa_ca,hold_slack_ns,0.004786
koocanusa_ca,max_delays_ns,67.272
koocanusa_ca,period_ns,7.272
koocanusa_ca,power_mw,91.7767
koocanusa_ca,setup_slack_ns,0.04426
koocanusa_ca,synth_cells,158425
koocanusa_ca,timed_endpoints,91464
koocanusa_ca,wire_length_um,7.47675e+06
koocanusa_ca-b,bench_slice_cycles,477
koocanusa_ca-b,bench_slice_cycles_stress_build,1902
koocanusa_ca-b,bench_slice_cycles_stress_link,1950
koocanusa_ca-b,cell_area_um2,2.05076e+06
koocanusa_ca-b,core_area_um2,6.04363e+06
koocanusa_ca-b,die_area_um2,6.18043e+06
koocanusa_ca-b,excepted_endpoints,314
koocanusa_ca-b,exceptions,16
koocanusa_ca-b,hold_slack_ns,0.004794
koocanusa_ca-b,max_delays_ns,67.272
koocanusa_ca-b,period_ns,7.272
koocanusa_ca-b,power_mw,91.7864
koocanusa_ca-b,setup_slack_ns,0.046187
koocanusa_ca-b,synth_cells,158385
koocanusa_ca-b,timed_endpoints,91470
koocanusa_ca-b,wire_length_um,7.48313e+06
