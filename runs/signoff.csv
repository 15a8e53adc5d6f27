name,figure,value
txcal,bench_latency_cycles,13
txcal,bench_resume_cycles,15
txcal,bench_spectrum_cycles,2358
txcal,cell_area_um2,562088
txcal,core_area_um2,2.47745e+06
txcal,die_area_um2,2.56637e+06
txcal,excepted_endpoints,2322
txcal,exceptions,26
txcal,hold_slack_ns,0.11499
txcal,max_delays_ns,43.38
txcal,period_ns,8.68
txcal,power_mw,41.2565
txcal,setup_slack_ns,0.782026
txcal,synth_cells,30595
txcal,timed_endpoints,37157
txcal,wire_length_um,1.96941e+06
