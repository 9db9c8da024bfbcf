name,figure,value
baltrum_acq,bench_nsss_latency_cycles,333477
baltrum_acq,cell_area_um2,903404
baltrum_acq,core_area_um2,3.44502e+06
baltrum_acq,die_area_um2,3.61241e+06
baltrum_acq,excepted_endpoints,15624
baltrum_acq,exceptions,26
baltrum_acq,hold_slack_ns,0.112684
baltrum_acq,max_delays_ns,99.9445
baltrum_acq,period_ns,8.695
baltrum_acq,power_mw,43.6881
baltrum_acq,setup_slack_ns,0.725152
baltrum_acq,synth_cells,55026
baltrum_acq,timed_endpoints,58555
baltrum_acq,wire_length_um,3.36647e+06
baltrum_acq_eco1,bench_nsss_latency_cycles,333477
baltrum_acq_eco1,cell_area_um2,903413
baltrum_acq_eco1,core_area_um2,3.44502e+06
baltrum_acq_eco1,die_area_um2,3.61241e+06
baltrum_acq_eco1,excepted_endpoints,15624
baltrum_acq_eco1,exceptions,26
baltrum_acq_eco1,hold_slack_ns,0.112684
baltrum_acq_eco1,max_delays_ns,99.9445
baltrum_acq_eco1,period_ns,8.695
baltrum_acq_eco1,power_mw,43.6876
baltrum_acq_eco1,setup_slack_ns,0.724928
baltrum_acq_eco1,synth_cells,55084
baltrum_acq_eco1,timed_endpoints,58584
baltrum_acq_eco1,wire_length_um,3.36652e+06
baltrum_acq_eco2,bench_nsss_latency_cycles,333477
baltrum_acq_eco2,cell_area_um2,901570
baltrum_acq_eco2,core_area_um2,3.44502e+06
baltrum_acq_eco2,die_area_um2,3.61241e+06
baltrum_acq_eco2,excepted_endpoints,15642
baltrum_acq_eco2,exceptions,28
baltrum_acq_eco2,hold_slack_ns,0.119637
baltrum_acq_eco2,max_delays_ns,99.9445
baltrum_acq_eco2,period_ns,8.695
baltrum_acq_eco2,power_mw,43.2364
baltrum_acq_eco2,setup_slack_ns,0.402509
baltrum_acq_eco2,synth_cells,55044
baltrum_acq_eco2,timed_endpoints,58621
baltrum_acq_eco2,wire_length_um,3.36663e+06
baltrum_acq_v2,bench_nsss_latency_cycles,333477
baltrum_acq_v2,cell_area_um2,901570
baltrum_acq_v2,core_area_um2,3.44502e+06
baltrum_acq_v2,die_area_um2,3.61241e+06
baltrum_acq_v2,excepted_endpoints,15624
baltrum_acq_v2,exceptions,26
baltrum_acq_v2,hold_slack_ns,0.119574
baltrum_acq_v2,max_delays_ns,99.9445
baltrum_acq_v2,period_ns,8.695
baltrum_acq_v2,power_mw,43.2086
baltrum_acq_v2,setup_slack_ns,0.402598
baltrum_acq_v2,synth_cells,55084
baltrum_acq_v2,timed_endpoints,58555
baltrum_acq_v2,wire_length_um,3.35234e+06
baltrum_acq_v3,bench_nsss_latency_cycles,333477
baltrum_acq_v3,cell_area_um2,889586
baltrum_acq_v3,core_area_um2,3.44502e+06
baltrum_acq_v3,die_area_um2,3.61241e+06
baltrum_acq_v3,excepted_endpoints,15642
baltrum_acq_v3,exceptions,28
baltrum_acq_v3,hold_slack_ns,0.115877
baltrum_acq_v3,max_delays_ns,99.9445
baltrum_acq_v3,period_ns,8.695
baltrum_acq_v3,power_mw,36.1596
baltrum_acq_v3,setup_slack_ns,0.448174
baltrum_acq_v3,synth_cells,53280
baltrum_acq_v3,timed_endpoints,58733
baltrum_acq_v3,wire_length_um,3.31679e+06
baltrum_acq_v4,bench_nsss_latency_cycles,333479
baltrum_acq_v4,cell_area_um2,892048
baltrum_acq_v4,core_area_um2,3.44502e+06
baltrum_acq_v4,die_area_um2,3.61241e+06
baltrum_acq_v4,excepted_endpoints,15642
baltrum_acq_v4,exceptions,28
baltrum_acq_v4,hold_slack_ns,0.088102
baltrum_acq_v4,max_delays_ns,98.9415
baltrum_acq_v4,period_ns,7.692
baltrum_acq_v4,power_mw,41.0853
baltrum_acq_v4,setup_slack_ns,0.206489
baltrum_acq_v4,synth_cells,53656
baltrum_acq_v4,timed_endpoints,58741
baltrum_acq_v4,wire_length_um,3.32608e+06
baltrum_acq_v41,bench_nsss_latency_cycles,333479
baltrum_acq_v41,cell_area_um2,895987
baltrum_acq_v41,core_area_um2,3.44502e+06
baltrum_acq_v41,die_area_um2,3.61241e+06
baltrum_acq_v41,excepted_endpoints,15030
baltrum_acq_v41,exceptions,28
baltrum_acq_v41,hold_slack_ns,0.084755
baltrum_acq_v41,max_delays_ns,98.9415
baltrum_acq_v41,period_ns,7.692
baltrum_acq_v41,power_mw,40.1679
baltrum_acq_v41,setup_slack_ns,0.260304
baltrum_acq_v41,synth_cells,53560
baltrum_acq_v41,timed_endpoints,58843
baltrum_acq_v41,wire_length_um,3.32482e+06
