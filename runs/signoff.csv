name,figure,value
tufa_aclr,bench_cycles,182503
tufa_aclr,bench_measure_end_ns,1.53507e+06
tufa_aclr,bench_measure_start_ns,90261
tufa_aclr,bench_noise_cycles,6068
tufa_aclr,bench_pair_cycles,11355
tufa_aclr,cell_area_um2,440919
tufa_aclr,core_area_um2,2.84898e+06
tufa_aclr,die_area_um2,2.88682e+06
tufa_aclr,excepted_endpoints,16
tufa_aclr,exceptions,8
tufa_aclr,hold_slack_ns,0.029148
tufa_aclr,max_delays_ns,5
tufa_aclr,period_ns,10.85
tufa_aclr,power_mw,116.684
tufa_aclr,setup_slack_ns,0.193144
tufa_aclr,synth_cells,36627
tufa_aclr,timed_endpoints,29610
tufa_aclr,wire_length_um,2.27509e+06
tufa_aclr_revb,bench_cycles,182503
tufa_aclr_revb,bench_measure_end_ns,1.53507e+06
tufa_aclr_revb,bench_measure_start_ns,90261
tufa_aclr_revb,bench_noise_cycles,6068
tufa_aclr_revb,bench_pair_cycles,11355
tufa_aclr_revb,cell_area_um2,443589
tufa_aclr_revb,core_area_um2,2.84898e+06
tufa_aclr_revb,die_area_um2,2.88682e+06
tufa_aclr_revb,excepted_endpoints,16
tufa_aclr_revb,exceptions,8
tufa_aclr_revb,hold_slack_ns,0.007694
tufa_aclr_revb,max_delays_ns,5
tufa_aclr_revb,period_ns,10.85
tufa_aclr_revb,power_mw,117.092
tufa_aclr_revb,setup_slack_ns,0.121748
tufa_aclr_revb,synth_cells,36637
tufa_aclr_revb,timed_endpoints,29622
tufa_aclr_revb,wire_length_um,2.31398e+06
