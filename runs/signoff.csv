name,figure,value
tufa_aclr,bench_cycles,182501
tufa_aclr,bench_measure_end_ns,1.53505e+06
tufa_aclr,bench_measure_start_ns,90261
tufa_aclr,bench_noise_cycles,6066
tufa_aclr,bench_pair_cycles,10838
tufa_aclr,cell_area_um2,782454
tufa_aclr,core_area_um2,3.5509e+06
tufa_aclr,die_area_um2,3.59312e+06
tufa_aclr,excepted_endpoints,16
tufa_aclr,exceptions,8
tufa_aclr,hold_slack_ns,-2.97136
tufa_aclr,max_delays_ns,5
tufa_aclr,period_ns,10.85
tufa_aclr,power_mw,125.616
tufa_aclr,setup_slack_ns,-16.6025
tufa_aclr,synth_cells,104790
tufa_aclr,timed_endpoints,32532
tufa_aclr,wire_length_um,5.53995e+06
