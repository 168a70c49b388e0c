name,figure,value
mmse_slot,bench_cycles_per_problem,454
mmse_slot,cell_area_um2,11361.7
mmse_slot,core_area_um2,21305.9
mmse_slot,die_area_um2,22597.4
mmse_slot,excepted_endpoints,120
mmse_slot,exceptions,8
mmse_slot,hold_slack_ns,0.009817
mmse_slot,max_delays_ns,0.909
mmse_slot,period_ns,0.909
mmse_slot,power_mw,53.376
mmse_slot,setup_slack_ns,0.008498
mmse_slot,synth_cells,78932
mmse_slot,timed_endpoints,36932
mmse_slot,wire_length_um,381932
mmse_slot_1g2,bench_cycles_per_problem,454
mmse_slot_1g2,cell_area_um2,12010.6
mmse_slot_1g2,core_area_um2,21305.9
mmse_slot_1g2,die_area_um2,22597.4
mmse_slot_1g2,excepted_endpoints,120
mmse_slot_1g2,exceptions,8
mmse_slot_1g2,hold_slack_ns,0.010243
mmse_slot_1g2,max_delays_ns,0.833
mmse_slot_1g2,ns_per_problem,378.182
mmse_slot_1g2,period_ns,0.833
mmse_slot_1g2,power_mw,59.9601
mmse_slot_1g2,setup_slack_ns,0.010568
mmse_slot_1g2,synth_cells,78932
mmse_slot_1g2,timed_endpoints,36938
mmse_slot_1g2,wire_length_um,385447
mmse_slot_compact,bench_cycles_per_problem,454
mmse_slot_compact,cell_area_um2,11392.3
mmse_slot_compact,core_area_um2,19073
mmse_slot_compact,die_area_um2,20295.4
mmse_slot_compact,excepted_endpoints,120
mmse_slot_compact,exceptions,8
mmse_slot_compact,hold_slack_ns,0.011148
mmse_slot_compact,max_delays_ns,0.909
mmse_slot_compact,period_ns,0.909
mmse_slot_compact,power_mw,53.2576
mmse_slot_compact,setup_slack_ns,0.013049
mmse_slot_compact,synth_cells,79334
mmse_slot_compact,timed_endpoints,36994
mmse_slot_compact,wire_length_um,370707
