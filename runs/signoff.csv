name,figure,value
coriander,bench_cycles,4800
coriander,bench_mbist_cycles,1398
coriander,bench_prediction_latency_cycles,5
coriander,bench_predictions_per_cycle,2
coriander,bench_squash_latency_cycles,3
coriander,bench_updates_per_cycle,2
coriander,bench_verifications_per_cycle,2
coriander,cell_area_um2,14455.9
coriander,core_area_um2,32152.2
coriander,die_area_um2,34249.4
coriander,excepted_endpoints,9362
coriander,exceptions,23
coriander,hold_slack_ns,0.004632
coriander,max_delays_ns,30.909
coriander,period_ns,0.909
coriander,power_mw,97.5075
coriander,setup_slack_ns,0.034504
coriander,synth_cells,70135
coriander,timed_endpoints,150470
coriander,wire_length_um,1.11055e+06
