name,figure,value
dir_bank,bench_latency_cycles,11
dir_bank,bench_latency_spread_cycles,0
dir_bank,bench_lookups_per_cycle,3.254
dir_bank,cell_area_um2,2687.6
dir_bank,core_area_um2,10681.3
dir_bank,die_area_um2,10729.4
dir_bank,excepted_endpoints,0
dir_bank,exceptions,1
dir_bank,hold_slack_ns,0.009956
dir_bank,period_ns,0.9
dir_bank,power_mw,102.702
dir_bank,setup_slack_ns,0.027001
dir_bank,synth_cells,15431
dir_bank,timed_endpoints,18728
dir_bank,wire_length_um,157799
dir_bank4,bench_latency_cycles,11
dir_bank4,bench_latency_spread_cycles,0
dir_bank4,bench_lookups_per_cycle,2.611
dir_bank4,cell_area_um2,2701.82
dir_bank4,core_area_um2,10681.3
dir_bank4,die_area_um2,10729.4
dir_bank4,excepted_endpoints,0
dir_bank4,exceptions,1
dir_bank4,hold_slack_ns,0.009881
dir_bank4,period_ns,0.9
dir_bank4,power_mw,103.337
dir_bank4,setup_slack_ns,0.021799
dir_bank4,synth_cells,15194
dir_bank4,timed_endpoints,18745
dir_bank4,wire_length_um,157459
dir_bank_1200,bench_latency_cycles,11
dir_bank_1200,bench_latency_spread_cycles,0
dir_bank_1200,bench_lookups_per_cycle,3.254
dir_bank_1200,cell_area_um2,2687.6
dir_bank_1200,core_area_um2,10681.3
dir_bank_1200,die_area_um2,10729.4
dir_bank_1200,excepted_endpoints,0
dir_bank_1200,exceptions,1
dir_bank_1200,hold_slack_ns,0.009956
dir_bank_1200,period_ns,0.833
dir_bank_1200,power_mw,110.844
dir_bank_1200,setup_slack_ns,0.027001
dir_bank_1200,synth_cells,15431
dir_bank_1200,timed_endpoints,18728
dir_bank_1200,wire_length_um,157799
gerfalcon_ha,bench_latency_cycles,11
gerfalcon_ha,bench_latency_spread_cycles,0
gerfalcon_ha,bench_lookups_per_cycle,3.254
gerfalcon_ha,cell_area_um2,3217.46
gerfalcon_ha,core_area_um2,139508
gerfalcon_ha,die_area_um2,139649
gerfalcon_ha,excepted_endpoints,752
gerfalcon_ha,exceptions,17
gerfalcon_ha,hold_slack_ns,0.012454
gerfalcon_ha,max_delays_ns,6.233
gerfalcon_ha,period_ns,0.9
gerfalcon_ha,power_mw,834.524
gerfalcon_ha,setup_slack_ns,0.093603
gerfalcon_ha,synth_cells,13717
gerfalcon_ha,timed_endpoints,24656
gerfalcon_ha,wire_length_um,407929
gerfalcon_ha4,bench_latency_cycles,11
gerfalcon_ha4,bench_latency_spread_cycles,0
gerfalcon_ha4,bench_lookups_per_cycle,2.611
gerfalcon_ha4,cell_area_um2,2141.76
gerfalcon_ha4,core_area_um2,73156.4
gerfalcon_ha4,die_area_um2,73298.2
gerfalcon_ha4,excepted_endpoints,720
gerfalcon_ha4,exceptions,17
gerfalcon_ha4,hold_slack_ns,0.016613
gerfalcon_ha4,max_delays_ns,6.233
gerfalcon_ha4,period_ns,0.9
gerfalcon_ha4,power_mw,422.463
gerfalcon_ha4,setup_slack_ns,0.116839
gerfalcon_ha4,synth_cells,9224
gerfalcon_ha4,timed_endpoints,17480
gerfalcon_ha4,wire_length_um,209590
gerfalcon_ha_1200,bench_latency_cycles,11
gerfalcon_ha_1200,bench_latency_spread_cycles,0
gerfalcon_ha_1200,bench_lookups_per_cycle,3.254
gerfalcon_ha_1200,cell_area_um2,3217.46
gerfalcon_ha_1200,core_area_um2,139508
gerfalcon_ha_1200,die_area_um2,139649
gerfalcon_ha_1200,excepted_endpoints,752
gerfalcon_ha_1200,exceptions,17
gerfalcon_ha_1200,hold_slack_ns,0.012454
gerfalcon_ha_1200,max_delays_ns,5.333
gerfalcon_ha_1200,period_ns,0.833
gerfalcon_ha_1200,power_mw,900.645
gerfalcon_ha_1200,setup_slack_ns,0.026603
gerfalcon_ha_1200,synth_cells,13717
gerfalcon_ha_1200,timed_endpoints,24656
gerfalcon_ha_1200,wire_length_um,407929
