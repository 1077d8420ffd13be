name,figure,value
coriander,bench_cycles,4800
coriander,bench_mbist_cycles,1398
coriander,bench_prediction_latency_cycles,5
coriander,bench_predictions_per_cycle,2
coriander,bench_squash_latency_cycles,3
coriander,bench_updates_per_cycle,2
coriander,bench_verifications_per_cycle,2
coriander,cell_area_um2,14171.5
coriander,core_area_um2,32152.2
coriander,die_area_um2,34249.4
coriander,excepted_endpoints,15654
coriander,exceptions,21
coriander,hold_slack_ns,0.007447
coriander,max_delays_ns,30.909
coriander,period_ns,0.909
coriander,power_mw,97.7774
coriander,setup_slack_ns,-3.17387
coriander,synth_cells,69486
coriander,timed_endpoints,150470
coriander,wire_length_um,1.1478e+06
