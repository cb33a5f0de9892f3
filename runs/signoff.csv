name,figure,value
bsm,bench_bist_from_ns,40007
bsm,bench_bist_to_ns,80052
bsm,bench_dose_interlock_cycles,9
bsm,bench_fit_interlock_cycles,368
bsm,bench_frame_cycles,512
bsm,cell_area_um2,1.96758e+06
bsm,core_area_um2,4.87457e+06
bsm,die_area_um2,4.96911e+06
bsm,excepted_endpoints,320
bsm,exceptions,29
bsm,hold_slack_ns,0.106596
bsm,max_delays_ns,97.8125
bsm,period_ns,7.8125
bsm,power_mw,177.239
bsm,setup_slack_ns,1.02847
bsm,synth_cells,118371
bsm,timed_endpoints,148258
bsm,wire_length_um,6.54867e+06
