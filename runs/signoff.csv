name,figure,value
rpe,bench_agg_lanes,32
rpe,bench_idle_latency_cycles,2057
rpe,bench_proposal_cycles,3451
rpe,bench_steady_from_ns,116365
rpe,bench_steady_to_ns,135766
rpe,cell_area_um2,7833.32
rpe,core_area_um2,45425.9
rpe,die_area_um2,47785.1
rpe,excepted_endpoints,1356
rpe,exceptions,18
rpe,hold_slack_ns,0.014158
rpe,max_delays_ns,0.937
rpe,period_ns,0.937
rpe,power_mw,48.4096
rpe,proposal_cycles_at_32_lanes,3451
rpe,setup_slack_ns,0.021158
rpe,synth_cells,39792
rpe,timed_endpoints,42962
rpe,wire_length_um,538889
rpe_1g2,bench_agg_lanes,32
rpe_1g2,bench_idle_latency_cycles,2057
rpe_1g2,bench_proposal_cycles,3451
rpe_1g2,bench_steady_from_ns,103676
rpe_1g2,bench_steady_to_ns,120925
rpe_1g2,cell_area_um2,7431.4
rpe_1g2,core_area_um2,45425.9
rpe_1g2,die_area_um2,47785.1
rpe_1g2,excepted_endpoints,1396
rpe_1g2,exceptions,18
rpe_1g2,hold_slack_ns,0.009067
rpe_1g2,max_delays_ns,0.833
rpe_1g2,period_ns,0.833
rpe_1g2,power_mw,53.4851
rpe_1g2,proposal_cycles_at_32_lanes,3451
rpe_1g2,setup_slack_ns,0.013509
rpe_1g2,synth_cells,41223
rpe_1g2,timed_endpoints,43126
rpe_1g2,wire_length_um,542966
rpe_1g2_ovf,bench_agg_lanes,32
rpe_1g2_ovf,bench_idle_latency_cycles,2057
rpe_1g2_ovf,bench_proposal_cycles,3451
rpe_1g2_ovf,bench_steady_from_ns,103676
rpe_1g2_ovf,bench_steady_to_ns,120925
rpe_1g2_ovf,cell_area_um2,7431.4
rpe_1g2_ovf,core_area_um2,45425.9
rpe_1g2_ovf,die_area_um2,47785.1
rpe_1g2_ovf,excepted_endpoints,1396
rpe_1g2_ovf,exceptions,18
rpe_1g2_ovf,hold_slack_ns,0.007777
rpe_1g2_ovf,max_delays_ns,0.833
rpe_1g2_ovf,period_ns,0.833
rpe_1g2_ovf,power_mw,53.4864
rpe_1g2_ovf,proposal_cycles_at_32_lanes,3451
rpe_1g2_ovf,setup_slack_ns,0.01357
rpe_1g2_ovf,synth_cells,41143
rpe_1g2_ovf,timed_endpoints,43194
rpe_1g2_ovf,wire_length_um,546331
rpe_ar,bench_agg_lanes,32
rpe_ar,bench_idle_latency_cycles,2057
rpe_ar,bench_proposal_cycles,3451
rpe_ar,bench_steady_from_ns,116455
rpe_ar,bench_steady_to_ns,135856
rpe_ar,cell_area_um2,7191.61
rpe_ar,core_area_um2,13091.7
rpe_ar,die_area_um2,35831.8
rpe_ar,excepted_endpoints,1396
rpe_ar,exceptions,18
rpe_ar,hold_slack_ns,0.008209
rpe_ar,max_delays_ns,0.937
rpe_ar,period_ns,0.937
rpe_ar,power_mw,44.9801
rpe_ar,proposal_cycles_at_32_lanes,3451
rpe_ar,setup_slack_ns,0.034473
rpe_ar,standard_cell_power_mw,13.7245
rpe_ar,synth_cells,40081
rpe_ar,timed_endpoints,43196
rpe_ar,wire_length_um,505486
rpe_eco,bench_agg_lanes,32
rpe_eco,bench_idle_latency_cycles,2057
rpe_eco,bench_proposal_cycles,3451
rpe_eco,bench_steady_from_ns,116455
rpe_eco,bench_steady_to_ns,135856
rpe_eco,cell_area_um2,7851.42
rpe_eco,core_area_um2,45425.9
rpe_eco,die_area_um2,47785.1
rpe_eco,excepted_endpoints,1396
rpe_eco,exceptions,18
rpe_eco,hold_slack_ns,0.013522
rpe_eco,max_delays_ns,0.937
rpe_eco,period_ns,0.937
rpe_eco,power_mw,48.3856
rpe_eco,proposal_cycles_at_32_lanes,3451
rpe_eco,setup_slack_ns,0.015986
rpe_eco,synth_cells,40061
rpe_eco,timed_endpoints,43126
rpe_eco,wire_length_um,544770
rpe_lp,bench_agg_lanes,32
rpe_lp,bench_idle_latency_cycles,2057
rpe_lp,bench_proposal_cycles,3451
rpe_lp,bench_steady_from_ns,116455
rpe_lp,bench_steady_to_ns,135856
rpe_lp,cell_area_um2,7297.39
rpe_lp,core_area_um2,45425.9
rpe_lp,die_area_um2,47785.1
rpe_lp,excepted_endpoints,1396
rpe_lp,exceptions,18
rpe_lp,hold_slack_ns,0.005109
rpe_lp,max_delays_ns,0.937
rpe_lp,period_ns,0.937
rpe_lp,power_mw,45.3995
rpe_lp,proposal_cycles_at_32_lanes,3451
rpe_lp,setup_slack_ns,0.064652
rpe_lp,standard_cell_power_mw,14.1744
rpe_lp,synth_cells,40081
rpe_lp,timed_endpoints,43196
rpe_lp,wire_length_um,539469
