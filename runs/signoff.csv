name,figure,value
dir_bank,bench_latency_cycles,11
dir_bank,bench_latency_spread_cycles,0
dir_bank,bench_lookups_per_cycle,3.254
dir_bank,cell_area_um2,2744.48
dir_bank,core_area_um2,10681.3
dir_bank,die_area_um2,10729.4
dir_bank,excepted_endpoints,0
dir_bank,exceptions,1
dir_bank,hold_slack_ns,0.010199
dir_bank,period_ns,0.9
dir_bank,power_mw,102.897
dir_bank,setup_slack_ns,0.021734
dir_bank,synth_cells,15558
dir_bank,timed_endpoints,18728
dir_bank,wire_length_um,164357
dir_bank_1200,bench_latency_cycles,11
dir_bank_1200,bench_latency_spread_cycles,0
dir_bank_1200,bench_lookups_per_cycle,3.254
dir_bank_1200,cell_area_um2,2744.48
dir_bank_1200,core_area_um2,10681.3
dir_bank_1200,die_area_um2,10729.4
dir_bank_1200,excepted_endpoints,0
dir_bank_1200,exceptions,1
dir_bank_1200,hold_slack_ns,0.010199
dir_bank_1200,period_ns,0.833
dir_bank_1200,power_mw,111.054
dir_bank_1200,setup_slack_ns,0.021734
dir_bank_1200,synth_cells,15558
dir_bank_1200,timed_endpoints,18728
dir_bank_1200,wire_length_um,164357
gerfalcon_ha,bench_latency_cycles,11
gerfalcon_ha,bench_latency_spread_cycles,0
gerfalcon_ha,bench_lookups_per_cycle,3.254
gerfalcon_ha,cell_area_um2,3319.21
gerfalcon_ha,core_area_um2,139508
gerfalcon_ha,die_area_um2,139649
gerfalcon_ha,excepted_endpoints,752
gerfalcon_ha,exceptions,17
gerfalcon_ha,hold_slack_ns,0.014929
gerfalcon_ha,max_delays_ns,6.233
gerfalcon_ha,period_ns,0.9
gerfalcon_ha,power_mw,836.545
gerfalcon_ha,setup_slack_ns,0.094358
gerfalcon_ha,synth_cells,13935
gerfalcon_ha,timed_endpoints,24656
gerfalcon_ha,wire_length_um,427360
gerfalcon_ha_1200,bench_latency_cycles,11
gerfalcon_ha_1200,bench_latency_spread_cycles,0
gerfalcon_ha_1200,bench_lookups_per_cycle,3.254
gerfalcon_ha_1200,cell_area_um2,3319.21
gerfalcon_ha_1200,core_area_um2,139508
gerfalcon_ha_1200,die_area_um2,139649
gerfalcon_ha_1200,excepted_endpoints,752
gerfalcon_ha_1200,exceptions,17
gerfalcon_ha_1200,hold_slack_ns,0.014929
gerfalcon_ha_1200,max_delays_ns,5.333
gerfalcon_ha_1200,period_ns,0.833
gerfalcon_ha_1200,power_mw,902.813
gerfalcon_ha_1200,setup_slack_ns,0.027358
gerfalcon_ha_1200,synth_cells,13935
gerfalcon_ha_1200,timed_endpoints,24656
gerfalcon_ha_1200,wire_length_um,427360
