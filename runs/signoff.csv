name,figure,value
dir_bank,bench_latency_cycles,11
dir_bank,bench_latency_spread_cycles,0
dir_bank,bench_lookups_per_cycle,3.254
dir_bank,cell_area_um2,2704.81
dir_bank,core_area_um2,10681.3
dir_bank,die_area_um2,10729.4
dir_bank,excepted_endpoints,0
dir_bank,exceptions,1
dir_bank,hold_slack_ns,0.011419
dir_bank,period_ns,0.9
dir_bank,power_mw,102.75
dir_bank,setup_slack_ns,0.039423
dir_bank,synth_cells,15380
dir_bank,timed_endpoints,18723
dir_bank,wire_length_um,156171
dir_bank_eco,bench_latency_cycles,11
dir_bank_eco,bench_latency_spread_cycles,0
dir_bank_eco,bench_lookups_per_cycle,3.254
dir_bank_eco,cell_area_um2,2704.81
dir_bank_eco,core_area_um2,10681.3
dir_bank_eco,die_area_um2,10729.4
dir_bank_eco,excepted_endpoints,0
dir_bank_eco,exceptions,1
dir_bank_eco,hold_slack_ns,0.011339
dir_bank_eco,period_ns,0.9
dir_bank_eco,power_mw,102.753
dir_bank_eco,setup_slack_ns,0.040055
dir_bank_eco,synth_cells,15289
dir_bank_eco,timed_endpoints,18725
dir_bank_eco,wire_length_um,156315
gerfalcon_ha,bench_latency_cycles,11
gerfalcon_ha,bench_latency_spread_cycles,0
gerfalcon_ha,bench_lookups_per_cycle,3.254
gerfalcon_ha,cell_area_um2,3195.15
gerfalcon_ha,core_area_um2,139649
gerfalcon_ha,die_area_um2,139649
gerfalcon_ha,excepted_endpoints,752
gerfalcon_ha,exceptions,17
gerfalcon_ha,hold_slack_ns,0.017262
gerfalcon_ha,max_delays_ns,5.4
gerfalcon_ha,period_ns,0.9
gerfalcon_ha,power_mw,835.263
gerfalcon_ha,setup_slack_ns,0.03172
gerfalcon_ha,synth_cells,12682
gerfalcon_ha,timed_endpoints,24656
gerfalcon_ha,wire_length_um,418177
gerfalcon_ha_eco,bench_latency_cycles,11
gerfalcon_ha_eco,bench_latency_spread_cycles,0
gerfalcon_ha_eco,bench_lookups_per_cycle,3.254
gerfalcon_ha_eco,cell_area_um2,3195.15
gerfalcon_ha_eco,core_area_um2,139649
gerfalcon_ha_eco,die_area_um2,139649
gerfalcon_ha_eco,excepted_endpoints,752
gerfalcon_ha_eco,exceptions,17
gerfalcon_ha_eco,hold_slack_ns,0.017262
gerfalcon_ha_eco,max_delays_ns,5.4
gerfalcon_ha_eco,period_ns,0.9
gerfalcon_ha_eco,power_mw,835.288
gerfalcon_ha_eco,setup_slack_ns,0.03172
gerfalcon_ha_eco,synth_cells,12682
gerfalcon_ha_eco,timed_endpoints,24656
gerfalcon_ha_eco,wire_length_um,418177
