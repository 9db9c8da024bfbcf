name,figure,value
baltrum_acq,bench_nsss_latency_cycles,333477
baltrum_acq,cell_area_um2,887779
baltrum_acq,core_area_um2,3.44502e+06
baltrum_acq,die_area_um2,3.61241e+06
baltrum_acq,excepted_endpoints,15708
baltrum_acq,exceptions,25
baltrum_acq,hold_slack_ns,0.12591
baltrum_acq,max_delays_ns,69.528
baltrum_acq,period_ns,8.695
baltrum_acq,power_mw,42.8998
baltrum_acq,setup_slack_ns,0.382906
baltrum_acq,synth_cells,55026
baltrum_acq,timed_endpoints,52929
baltrum_acq,wire_length_um,3.39937e+06
