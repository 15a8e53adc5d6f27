name,figure,value
txcal,bench_latency_cycles,13
txcal,bench_resume_cycles,15
txcal,bench_spectrum_cycles,2359
txcal,cell_area_um2,589328
txcal,core_area_um2,2.47745e+06
txcal,die_area_um2,2.56637e+06
txcal,excepted_endpoints,2398
txcal,exceptions,26
txcal,hold_slack_ns,0.121141
txcal,max_delays_ns,43.38
txcal,period_ns,8.68
txcal,power_mw,41.3179
txcal,setup_slack_ns,0.959594
txcal,synth_cells,30613
txcal,timed_endpoints,39481
txcal,wire_length_um,2.00196e+06
