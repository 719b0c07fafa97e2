name,figure,value
dronne_ais,bench_pass_bursts,90
dronne_ais,bench_pass_cycles,75084
dronne_ais,bench_reset_run_cycles,47478
dronne_ais,cell_area_um2,1.06029e+06
dronne_ais,core_area_um2,6.67872e+06
dronne_ais,die_area_um2,6.81834e+06
dronne_ais,excepted_endpoints,3800
dronne_ais,exceptions,45
dronne_ais,hold_slack_ns,0.123285
dronne_ais,max_delays_ns,122.195
dronne_ais,pass_cycles_ratio,0.407728
dronne_ais,period_ns,12.195
dronne_ais,power_mw,129.227
dronne_ais,setup_slack_ns,0.403006
dronne_ais,synth_cells,68611
dronne_ais,timed_endpoints,84704
dronne_ais,wire_length_um,4.49798e+06
dronne_ais-eco,bench_pass_bursts,40
dronne_ais-eco,bench_pass_cycles,65383
dronne_ais-eco,bench_reset_run_cycles,45539
dronne_ais-eco,cell_area_um2,922483
dronne_ais-eco,core_area_um2,6.45579e+06
dronne_ais-eco,die_area_um2,6.59308e+06
dronne_ais-eco,excepted_endpoints,3843
dronne_ais-eco,exceptions,45
dronne_ais-eco,hold_slack_ns,0.121359
dronne_ais-eco,max_delays_ns,122.195
dronne_ais-eco,pass_cycles_ratio,0.599009
dronne_ais-eco,period_ns,12.195
dronne_ais-eco,power_mw,118.432
dronne_ais-eco,setup_slack_ns,0.431959
dronne_ais-eco,synth_cells,60642
dronne_ais-eco,timed_endpoints,71652
dronne_ais-eco,wire_length_um,3.80634e+06
