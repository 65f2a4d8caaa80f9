name,figure,value
dir_bank,bench_latency_cycles,11
dir_bank,bench_latency_spread_cycles,0
dir_bank,bench_lookups_per_cycle,3.254
dir_bank,cell_area_um2,2693.99
dir_bank,core_area_um2,10681.3
dir_bank,die_area_um2,10729.4
dir_bank,excepted_endpoints,0
dir_bank,exceptions,1
dir_bank,hold_slack_ns,0.010281
dir_bank,period_ns,0.9
dir_bank,power_mw,102.793
dir_bank,setup_slack_ns,0.030169
dir_bank,synth_cells,15099
dir_bank,timed_endpoints,18728
dir_bank,wire_length_um,162528
dir_bank4,bench_latency_cycles,11
dir_bank4,bench_latency_spread_cycles,0
dir_bank4,bench_lookups_per_cycle,2.611
dir_bank4,cell_area_um2,2682.72
dir_bank4,core_area_um2,10681.3
dir_bank4,die_area_um2,10729.4
dir_bank4,excepted_endpoints,0
dir_bank4,exceptions,1
dir_bank4,hold_slack_ns,0.01053
dir_bank4,period_ns,0.9
dir_bank4,power_mw,103.261
dir_bank4,setup_slack_ns,0.022478
dir_bank4,synth_cells,15281
dir_bank4,timed_endpoints,18745
dir_bank4,wire_length_um,155610
dir_bank_1200,bench_latency_cycles,11
dir_bank_1200,bench_latency_spread_cycles,0
dir_bank_1200,bench_lookups_per_cycle,3.254
dir_bank_1200,cell_area_um2,2693.99
dir_bank_1200,core_area_um2,10681.3
dir_bank_1200,die_area_um2,10729.4
dir_bank_1200,excepted_endpoints,0
dir_bank_1200,exceptions,1
dir_bank_1200,hold_slack_ns,0.010281
dir_bank_1200,period_ns,0.833
dir_bank_1200,power_mw,110.942
dir_bank_1200,setup_slack_ns,0.025702
dir_bank_1200,synth_cells,15099
dir_bank_1200,timed_endpoints,18728
dir_bank_1200,wire_length_um,162528
gerfalcon_ha,bench_latency_cycles,11
gerfalcon_ha,bench_latency_spread_cycles,0
gerfalcon_ha,bench_lookups_per_cycle,3.254
gerfalcon_ha,cell_area_um2,3309.92
gerfalcon_ha,core_area_um2,139508
gerfalcon_ha,die_area_um2,139649
gerfalcon_ha,excepted_endpoints,760
gerfalcon_ha,exceptions,17
gerfalcon_ha,hold_slack_ns,0.012364
gerfalcon_ha,max_delays_ns,6.233
gerfalcon_ha,period_ns,0.9
gerfalcon_ha,power_mw,835.571
gerfalcon_ha,setup_slack_ns,0.103564
gerfalcon_ha,synth_cells,13922
gerfalcon_ha,timed_endpoints,24737
gerfalcon_ha,wire_length_um,428108
gerfalcon_ha4,bench_latency_cycles,11
gerfalcon_ha4,bench_latency_spread_cycles,0
gerfalcon_ha4,bench_lookups_per_cycle,2.611
gerfalcon_ha4,cell_area_um2,2185.47
gerfalcon_ha4,core_area_um2,73156.4
gerfalcon_ha4,die_area_um2,73298.2
gerfalcon_ha4,excepted_endpoints,728
gerfalcon_ha4,exceptions,17
gerfalcon_ha4,hold_slack_ns,0.016568
gerfalcon_ha4,max_delays_ns,6.233
gerfalcon_ha4,period_ns,0.9
gerfalcon_ha4,power_mw,422.234
gerfalcon_ha4,setup_slack_ns,0.088206
gerfalcon_ha4,synth_cells,9380
gerfalcon_ha4,timed_endpoints,17533
gerfalcon_ha4,wire_length_um,210921
gerfalcon_ha_1200,bench_latency_cycles,11
gerfalcon_ha_1200,bench_latency_spread_cycles,0
gerfalcon_ha_1200,bench_lookups_per_cycle,3.254
gerfalcon_ha_1200,cell_area_um2,3309.92
gerfalcon_ha_1200,core_area_um2,139508
gerfalcon_ha_1200,die_area_um2,139649
gerfalcon_ha_1200,excepted_endpoints,760
gerfalcon_ha_1200,exceptions,17
gerfalcon_ha_1200,hold_slack_ns,0.012364
gerfalcon_ha_1200,max_delays_ns,5.333
gerfalcon_ha_1200,period_ns,0.833
gerfalcon_ha_1200,power_mw,901.766
gerfalcon_ha_1200,setup_slack_ns,0.036564
gerfalcon_ha_1200,synth_cells,13922
gerfalcon_ha_1200,timed_endpoints,24737
gerfalcon_ha_1200,wire_length_um,428108
