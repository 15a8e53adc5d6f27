name,figure,value
txcal,bench_latency_cycles,13
txcal,bench_resume_cycles,15
txcal,bench_spectrum_cycles,2358
txcal,cell_area_um2,561455
txcal,core_area_um2,2.47745e+06
txcal,die_area_um2,2.54754e+06
txcal,excepted_endpoints,2330
txcal,exceptions,23
txcal,hold_slack_ns,0.057147
txcal,max_delays_ns,25.7
txcal,period_ns,8.68
txcal,power_mw,52.0954
txcal,setup_slack_ns,0.752206
txcal,synth_cells,30378
txcal,timed_endpoints,36734
txcal,wire_length_um,1.99937e+06
