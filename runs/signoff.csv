name,figure,value
hpf,bench_cycles_per_pixel,20
hpf,bench_first_result_ns,8660.2
hpf,bench_last_result_ns,231078
hpf,cell_area_um2,863212
hpf,core_area_um2,3.89018e+06
hpf,die_area_um2,3.97789e+06
hpf,excepted_endpoints,2600
hpf,exceptions,16
hpf,hold_slack_ns,0.049791
hpf,max_delays_ns,28.695
hpf,period_ns,8.695
hpf,power_mw,62.9374
hpf,setup_slack_ns,0.108758
hpf,synth_cells,44049
hpf,timed_endpoints,31770
hpf,wire_length_um,3.80683e+06
hpf_sat_count,bench_cycles_per_pixel,20
hpf_sat_count,bench_first_result_ns,9060.2
hpf_sat_count,bench_last_result_ns,231478
hpf_sat_count,cell_area_um2,868330
hpf_sat_count,core_area_um2,3.89018e+06
hpf_sat_count,die_area_um2,3.97789e+06
hpf_sat_count,excepted_endpoints,2680
hpf_sat_count,exceptions,16
hpf_sat_count,hold_slack_ns,0.047473
hpf_sat_count,max_delays_ns,28.695
hpf_sat_count,period_ns,8.695
hpf_sat_count,power_mw,63.1392
hpf_sat_count,setup_slack_ns,0.097605
hpf_sat_count,synth_cells,44261
hpf_sat_count,timed_endpoints,32010
hpf_sat_count,wire_length_um,3.85553e+06
