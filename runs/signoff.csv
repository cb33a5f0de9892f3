name,figure,value
bsm,bench_bist_from_ns,40007
bsm,bench_bist_to_ns,80052
bsm,bench_dose_interlock_cycles,9
bsm,bench_fit_interlock_cycles,368
bsm,bench_frame_cycles,512
bsm,cell_area_um2,2.08145e+06
bsm,core_area_um2,4.87457e+06
bsm,die_area_um2,4.96911e+06
bsm,excepted_endpoints,26198
bsm,exceptions,29
bsm,hold_slack_ns,0.11277
bsm,max_delays_ns,97.8125
bsm,period_ns,7.8125
bsm,power_mw,110.487
bsm,setup_slack_ns,0.722628
bsm,synth_cells,109994
bsm,timed_endpoints,149935
bsm,wire_length_um,6.54426e+06
bsm-eco,bench_bist_from_ns,40007
bsm-eco,bench_bist_to_ns,80052
bsm-eco,bench_dose_interlock_cycles,9
bsm-eco,bench_fit_interlock_cycles,368
bsm-eco,bench_frame_cycles,512
bsm-eco,cell_area_um2,2.02665e+06
bsm-eco,core_area_um2,4.87457e+06
bsm-eco,die_area_um2,4.96911e+06
bsm-eco,excepted_endpoints,26176
bsm-eco,exceptions,29
bsm-eco,hold_slack_ns,0.08886
bsm-eco,max_delays_ns,97.8125
bsm-eco,period_ns,7.8125
bsm-eco,power_mw,108.589
bsm-eco,setup_slack_ns,0.57708
bsm-eco,synth_cells,109705
bsm-eco,timed_endpoints,149750
bsm-eco,wire_length_um,6.51104e+06
