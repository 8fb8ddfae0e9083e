name,figure,value
inkster_pdv,bench_correction_error_ns,10
inkster_pdv,bench_delay_error_ns,10
inkster_pdv,bench_release_latency_cycles,9
inkster_pdv,bench_throughput_permille,1000
inkster_pdv,cell_area_um2,619103
inkster_pdv,core_area_um2,3.84341e+06
inkster_pdv,die_area_um2,3.92895e+06
inkster_pdv,excepted_endpoints,4724
inkster_pdv,exceptions,41
inkster_pdv,hold_slack_ns,0.076735
inkster_pdv,max_delays_ns,73.9
inkster_pdv,period_ns,12.8
inkster_pdv,power_mw,110.129
inkster_pdv,setup_slack_ns,0.383805
inkster_pdv,synth_cells,35446
inkster_pdv,timed_endpoints,71669
inkster_pdv,wire_length_um,3.02943e+06
inkster_pdv4,bench_correction_error_ns,10
inkster_pdv4,bench_delay_error_ns,11
inkster_pdv4,bench_release_latency_cycles,9
inkster_pdv4,bench_throughput_permille,1000
inkster_pdv4,cell_area_um2,669964
inkster_pdv4,core_area_um2,3.96971e+06
inkster_pdv4,die_area_um2,4.05727e+06
inkster_pdv4,excepted_endpoints,4720
inkster_pdv4,exceptions,41
inkster_pdv4,hold_slack_ns,0.106037
inkster_pdv4,max_delays_ns,73.9
inkster_pdv4,period_ns,12.8
inkster_pdv4,power_mw,108.575
inkster_pdv4,setup_slack_ns,0.37724
inkster_pdv4,synth_cells,39296
inkster_pdv4,timed_endpoints,75674
inkster_pdv4,wire_length_um,3.17577e+06
inkster_pdv4_eco3,bench_correction_error_ns,10
inkster_pdv4_eco3,bench_delay_error_ns,11
inkster_pdv4_eco3,bench_release_latency_cycles,9
inkster_pdv4_eco3,bench_throughput_permille,1000
inkster_pdv4_eco3,cell_area_um2,669964
inkster_pdv4_eco3,core_area_um2,3.96971e+06
inkster_pdv4_eco3,die_area_um2,4.05727e+06
inkster_pdv4_eco3,excepted_endpoints,4720
inkster_pdv4_eco3,exceptions,41
inkster_pdv4_eco3,hold_slack_ns,0.106029
inkster_pdv4_eco3,max_delays_ns,73.9
inkster_pdv4_eco3,period_ns,12.8
inkster_pdv4_eco3,power_mw,108.582
inkster_pdv4_eco3,setup_slack_ns,0.37724
inkster_pdv4_eco3,synth_cells,39172
inkster_pdv4_eco3,timed_endpoints,75692
inkster_pdv4_eco3,wire_length_um,3.1816e+06
inkster_pdv4b,bench_correction_error_ns,10
inkster_pdv4b,bench_delay_error_ns,11
inkster_pdv4b,bench_release_latency_cycles,9
inkster_pdv4b,bench_throughput_permille,1000
inkster_pdv4b,cell_area_um2,679229
inkster_pdv4b,core_area_um2,3.91621e+06
inkster_pdv4b,die_area_um2,4.00291e+06
inkster_pdv4b,excepted_endpoints,4718
inkster_pdv4b,exceptions,41
inkster_pdv4b,hold_slack_ns,0.100948
inkster_pdv4b,max_delays_ns,73.9
inkster_pdv4b,period_ns,12.8
inkster_pdv4b,power_mw,108.627
inkster_pdv4b,setup_slack_ns,0.374715
inkster_pdv4b,synth_cells,40001
inkster_pdv4b,timed_endpoints,75192
inkster_pdv4b,wire_length_um,3.24845e+06
inkster_pdv_eco1,bench_correction_error_ns,10
inkster_pdv_eco1,bench_delay_error_ns,10
inkster_pdv_eco1,bench_release_latency_cycles,9
inkster_pdv_eco1,bench_throughput_permille,1000
inkster_pdv_eco1,cell_area_um2,632646
inkster_pdv_eco1,core_area_um2,3.84341e+06
inkster_pdv_eco1,die_area_um2,3.92895e+06
inkster_pdv_eco1,excepted_endpoints,4722
inkster_pdv_eco1,exceptions,41
inkster_pdv_eco1,hold_slack_ns,0.110356
inkster_pdv_eco1,max_delays_ns,73.9
inkster_pdv_eco1,period_ns,12.8
inkster_pdv_eco1,power_mw,148.131
inkster_pdv_eco1,setup_slack_ns,0.387189
inkster_pdv_eco1,synth_cells,38336
inkster_pdv_eco1,timed_endpoints,70019
inkster_pdv_eco1,wire_length_um,3.08895e+06
inkster_pdv_eco2,bench_correction_error_ns,10
inkster_pdv_eco2,bench_delay_error_ns,10
inkster_pdv_eco2,bench_release_latency_cycles,9
inkster_pdv_eco2,bench_throughput_permille,1000
inkster_pdv_eco2,cell_area_um2,620189
inkster_pdv_eco2,core_area_um2,3.84341e+06
inkster_pdv_eco2,die_area_um2,3.92895e+06
inkster_pdv_eco2,excepted_endpoints,4734
inkster_pdv_eco2,exceptions,41
inkster_pdv_eco2,hold_slack_ns,0.091533
inkster_pdv_eco2,max_delays_ns,73.9
inkster_pdv_eco2,period_ns,12.8
inkster_pdv_eco2,power_mw,111.332
inkster_pdv_eco2,setup_slack_ns,0.383713
inkster_pdv_eco2,synth_cells,34651
inkster_pdv_eco2,timed_endpoints,72368
inkster_pdv_eco2,wire_length_um,2.98789e+06
