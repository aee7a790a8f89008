name,figure,value
rpe,bench_agg_lanes,32
rpe,bench_idle_latency_cycles,2057
rpe,bench_proposal_cycles,3451
rpe,bench_steady_from_ns,116365
rpe,bench_steady_to_ns,135766
rpe,cell_area_um2,7798.65
rpe,core_area_um2,45425.9
rpe,die_area_um2,47785.1
rpe,excepted_endpoints,1356
rpe,exceptions,18
rpe,hold_slack_ns,0.011931
rpe,max_delays_ns,0.937
rpe,period_ns,0.937
rpe,power_mw,48.0887
rpe,proposal_cycles_at_32_lanes,3451
rpe,setup_slack_ns,0.033243
rpe,synth_cells,39767
rpe,timed_endpoints,42962
rpe,wire_length_um,541422
rpe_1g2,bench_agg_lanes,32
rpe_1g2,bench_idle_latency_cycles,2057
rpe_1g2,bench_proposal_cycles,3451
rpe_1g2,bench_steady_from_ns,103676
rpe_1g2,bench_steady_to_ns,120925
rpe_1g2,cell_area_um2,7479.39
rpe_1g2,core_area_um2,45425.9
rpe_1g2,die_area_um2,47785.1
rpe_1g2,excepted_endpoints,1396
rpe_1g2,exceptions,18
rpe_1g2,hold_slack_ns,0.014992
rpe_1g2,max_delays_ns,0.833
rpe_1g2,period_ns,0.833
rpe_1g2,power_mw,53.5382
rpe_1g2,proposal_cycles_at_32_lanes,3451
rpe_1g2,setup_slack_ns,0.015827
rpe_1g2,synth_cells,40880
rpe_1g2,timed_endpoints,43126
rpe_1g2,wire_length_um,547659
rpe_1g2_ovf,bench_agg_lanes,32
rpe_1g2_ovf,bench_idle_latency_cycles,2057
rpe_1g2_ovf,bench_proposal_cycles,3451
rpe_1g2_ovf,bench_steady_from_ns,103676
rpe_1g2_ovf,bench_steady_to_ns,120925
rpe_1g2_ovf,cell_area_um2,7479.39
rpe_1g2_ovf,core_area_um2,45425.9
rpe_1g2_ovf,die_area_um2,47785.1
rpe_1g2_ovf,excepted_endpoints,1396
rpe_1g2_ovf,exceptions,18
rpe_1g2_ovf,hold_slack_ns,0.00997
rpe_1g2_ovf,max_delays_ns,0.833
rpe_1g2_ovf,period_ns,0.833
rpe_1g2_ovf,power_mw,53.5392
rpe_1g2_ovf,proposal_cycles_at_32_lanes,3451
rpe_1g2_ovf,setup_slack_ns,0.015825
rpe_1g2_ovf,synth_cells,40791
rpe_1g2_ovf,timed_endpoints,43194
rpe_1g2_ovf,wire_length_um,550695
rpe_ar,bench_agg_lanes,32
rpe_ar,bench_idle_latency_cycles,2057
rpe_ar,bench_proposal_cycles,3451
rpe_ar,bench_steady_from_ns,116455
rpe_ar,bench_steady_to_ns,135856
rpe_ar,cell_area_um2,7211.91
rpe_ar,core_area_um2,13091.7
rpe_ar,die_area_um2,35831.8
rpe_ar,excepted_endpoints,1396
rpe_ar,exceptions,18
rpe_ar,hold_slack_ns,0.005008
rpe_ar,max_delays_ns,0.937
rpe_ar,period_ns,0.937
rpe_ar,power_mw,45.3474
rpe_ar,proposal_cycles_at_32_lanes,3451
rpe_ar,setup_slack_ns,0.024532
rpe_ar,standard_cell_power_mw,14.077
rpe_ar,synth_cells,39932
rpe_ar,timed_endpoints,43196
rpe_ar,wire_length_um,513844
rpe_eco,bench_agg_lanes,32
rpe_eco,bench_idle_latency_cycles,2057
rpe_eco,bench_proposal_cycles,3451
rpe_eco,bench_steady_from_ns,116455
rpe_eco,bench_steady_to_ns,135856
rpe_eco,cell_area_um2,7817.36
rpe_eco,core_area_um2,45425.9
rpe_eco,die_area_um2,47785.1
rpe_eco,excepted_endpoints,1396
rpe_eco,exceptions,18
rpe_eco,hold_slack_ns,0.012156
rpe_eco,max_delays_ns,0.937
rpe_eco,period_ns,0.937
rpe_eco,power_mw,48.0648
rpe_eco,proposal_cycles_at_32_lanes,3451
rpe_eco,setup_slack_ns,0.01267
rpe_eco,synth_cells,40339
rpe_eco,timed_endpoints,43126
rpe_eco,wire_length_um,547958
rpe_lp,bench_agg_lanes,32
rpe_lp,bench_idle_latency_cycles,2057
rpe_lp,bench_proposal_cycles,3451
rpe_lp,bench_steady_from_ns,116455
rpe_lp,bench_steady_to_ns,135856
rpe_lp,cell_area_um2,7217.99
rpe_lp,core_area_um2,45425.9
rpe_lp,die_area_um2,47785.1
rpe_lp,excepted_endpoints,1396
rpe_lp,exceptions,18
rpe_lp,hold_slack_ns,0.009433
rpe_lp,max_delays_ns,0.937
rpe_lp,period_ns,0.937
rpe_lp,power_mw,45.2481
rpe_lp,proposal_cycles_at_32_lanes,3451
rpe_lp,setup_slack_ns,0.023472
rpe_lp,standard_cell_power_mw,14.0542
rpe_lp,synth_cells,39932
rpe_lp,timed_endpoints,43196
rpe_lp,wire_length_um,520002
