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
coriander-eco,bench_cycles,4800
coriander-eco,bench_mbist_cycles,1398
coriander-eco,bench_prediction_latency_cycles,5
coriander-eco,bench_predictions_per_cycle,2
coriander-eco,bench_squash_latency_cycles,3
coriander-eco,bench_updates_per_cycle,2
coriander-eco,bench_verifications_per_cycle,2
coriander-eco,cell_area_um2,14501.9
coriander-eco,core_area_um2,32152.2
coriander-eco,die_area_um2,34249.4
coriander-eco,excepted_endpoints,9482
coriander-eco,exceptions,23
coriander-eco,hold_slack_ns,0.005131
coriander-eco,max_delays_ns,30.909
coriander-eco,period_ns,0.909
coriander-eco,power_mw,97.6481
coriander-eco,setup_slack_ns,0.018362
coriander-eco,synth_cells,71166
coriander-eco,timed_endpoints,150614
coriander-eco,wire_length_um,1.11589e+06
coriander-fair,bench_cycles,4800
coriander-fair,bench_mbist_cycles,1398
coriander-fair,bench_prediction_latency_cycles,5
coriander-fair,bench_predictions_per_cycle,2
coriander-fair,bench_squash_latency_cycles,3
coriander-fair,bench_updates_per_cycle,2
coriander-fair,bench_verifications_per_cycle,2
coriander-fair,cell_area_um2,14629.7
coriander-fair,core_area_um2,32152.2
coriander-fair,die_area_um2,34249.4
coriander-fair,excepted_endpoints,9522
coriander-fair,exceptions,23
coriander-fair,hold_slack_ns,0.009917
coriander-fair,max_delays_ns,30.909
coriander-fair,period_ns,0.909
coriander-fair,power_mw,95.8789
coriander-fair,setup_slack_ns,0.014526
coriander-fair,synth_cells,72941
coriander-fair,timed_endpoints,151198
coriander-fair,wire_length_um,1.1042e+06
coriander-fix,bench_cycles,4800
coriander-fix,bench_mbist_cycles,1398
coriander-fix,bench_prediction_latency_cycles,5
coriander-fix,bench_predictions_per_cycle,2
coriander-fix,bench_squash_latency_cycles,3
coriander-fix,bench_updates_per_cycle,2
coriander-fix,bench_verifications_per_cycle,2
coriander-fix,cell_area_um2,14757.3
coriander-fix,core_area_um2,32152.2
coriander-fix,die_area_um2,34249.4
coriander-fix,excepted_endpoints,10538
coriander-fix,exceptions,23
coriander-fix,hold_slack_ns,0.009418
coriander-fix,max_delays_ns,30.909
coriander-fix,period_ns,0.909
coriander-fix,power_mw,97.3909
coriander-fix,setup_slack_ns,0.021683
coriander-fix,synth_cells,72682
coriander-fix,timed_endpoints,153230
coriander-fix,wire_length_um,1.13997e+06
coriander-leakage,bench_cycles,4800
coriander-leakage,bench_mbist_cycles,1398
coriander-leakage,bench_prediction_latency_cycles,5
coriander-leakage,bench_predictions_per_cycle,2
coriander-leakage,bench_squash_latency_cycles,3
coriander-leakage,bench_updates_per_cycle,2
coriander-leakage,bench_verifications_per_cycle,2
coriander-leakage,cell_area_um2,14501.9
coriander-leakage,core_area_um2,32152.2
coriander-leakage,die_area_um2,34249.4
coriander-leakage,excepted_endpoints,9482
coriander-leakage,exceptions,23
coriander-leakage,hold_slack_ns,0.007937
coriander-leakage,max_delays_ns,30.909
coriander-leakage,period_ns,0.909
coriander-leakage,power_mw,95.2494
coriander-leakage,setup_slack_ns,0.020069
coriander-leakage,synth_cells,71166
coriander-leakage,timed_endpoints,150614
coriander-leakage,wire_length_um,1.11589e+06
coriander-metal,bench_cycles,4800
coriander-metal,bench_mbist_cycles,1398
coriander-metal,bench_prediction_latency_cycles,5
coriander-metal,bench_predictions_per_cycle,2
coriander-metal,bench_squash_latency_cycles,3
coriander-metal,bench_updates_per_cycle,2
coriander-metal,bench_verifications_per_cycle,2
coriander-metal,cell_area_um2,14562.9
coriander-metal,core_area_um2,32152.2
coriander-metal,die_area_um2,34249.4
coriander-metal,excepted_endpoints,9494
coriander-metal,exceptions,23
coriander-metal,hold_slack_ns,0.006275
coriander-metal,max_delays_ns,30.909
coriander-metal,period_ns,0.909
coriander-metal,power_mw,95.2553
coriander-metal,setup_slack_ns,0.020022
coriander-metal,synth_cells,70407
coriander-metal,timed_endpoints,150622
coriander-metal,wire_length_um,1.11673e+06
coriander-spare,bench_cycles,4800
coriander-spare,bench_mbist_cycles,1398
coriander-spare,bench_prediction_latency_cycles,5
coriander-spare,bench_predictions_per_cycle,2
coriander-spare,bench_squash_latency_cycles,3
coriander-spare,bench_updates_per_cycle,2
coriander-spare,bench_verifications_per_cycle,2
coriander-spare,cell_area_um2,14562.9
coriander-spare,core_area_um2,32152.2
coriander-spare,die_area_um2,34249.4
coriander-spare,excepted_endpoints,9482
coriander-spare,exceptions,23
coriander-spare,hold_slack_ns,0.006194
coriander-spare,max_delays_ns,30.909
coriander-spare,period_ns,0.909
coriander-spare,power_mw,95.2523
coriander-spare,setup_slack_ns,0.020073
coriander-spare,synth_cells,71166
coriander-spare,timed_endpoints,150614
coriander-spare,wire_length_um,1.11626e+06
