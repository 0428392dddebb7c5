name,figure,value
kapiti_port,bench_collide_lost_cycles,0
kapiti_port,bench_decision_cycles,3.478
kapiti_port,bench_latency_cycles,20
kapiti_port,bench_mbist_cycles,2567
kapiti_port,bench_segment_cycles,1
kapiti_port,bench_workload_from_ns,3397
kapiti_port,bench_workload_to_ns,7097
kapiti_port,cell_area_um2,7990.64
kapiti_port,core_area_um2,24005.1
kapiti_port,die_area_um2,24680.9
kapiti_port,excepted_endpoints,6386
kapiti_port,exceptions,18
kapiti_port,hold_slack_ns,0.012625
kapiti_port,max_delays_ns,21
kapiti_port,period_ns,1
kapiti_port,power_mw,51.019
kapiti_port,setup_slack_ns,0.032
kapiti_port,synth_cells,35879
kapiti_port,timed_endpoints,95751
kapiti_port,wire_length_um,340788
kapiti_port_eco,bench_collide_lost_cycles,0
kapiti_port_eco,bench_decision_cycles,3.839
kapiti_port_eco,bench_latency_cycles,20
kapiti_port_eco,bench_mbist_cycles,2567
kapiti_port_eco,bench_segment_cycles,1
kapiti_port_eco,bench_workload_from_ns,3485
kapiti_port_eco,bench_workload_to_ns,7836
kapiti_port_eco,cell_area_um2,7794.91
kapiti_port_eco,core_area_um2,24005.1
kapiti_port_eco,die_area_um2,24680.9
kapiti_port_eco,excepted_endpoints,6378
kapiti_port_eco,exceptions,18
kapiti_port_eco,hold_slack_ns,0.011507
kapiti_port_eco,max_delays_ns,23.992
kapiti_port_eco,period_ns,1.176
kapiti_port_eco,power_mw,43.0308
kapiti_port_eco,setup_slack_ns,0.069118
kapiti_port_eco,synth_cells,36006
kapiti_port_eco,timed_endpoints,95747
kapiti_port_eco,wire_length_um,341034
kapiti_rde,bench_collide_lost_cycles,0
kapiti_rde,bench_decision_cycles,3.478
kapiti_rde,bench_latency_cycles,20
kapiti_rde,bench_mbist_cycles,2567
kapiti_rde,bench_segment_cycles,1
kapiti_rde,bench_workload_from_ns,3397
kapiti_rde,bench_workload_to_ns,7097
kapiti_rde,cell_area_um2,3477.02
kapiti_rde,core_area_um2,144489
kapiti_rde,die_area_um2,146677
kapiti_rde,excepted_endpoints,1635
kapiti_rde,exceptions,30
kapiti_rde,hold_slack_ns,0.0116
kapiti_rde,max_delays_ns,53
kapiti_rde,period_ns,1
kapiti_rde,power_mw,244.939
kapiti_rde,setup_slack_ns,0.037235
kapiti_rde,synth_cells,16501
kapiti_rde,timed_endpoints,34459
kapiti_rde,wire_length_um,447767
kapiti_rde_eco,bench_collide_lost_cycles,0
kapiti_rde_eco,bench_decision_cycles,3.839
kapiti_rde_eco,bench_latency_cycles,20
kapiti_rde_eco,bench_mbist_cycles,2567
kapiti_rde_eco,bench_segment_cycles,1
kapiti_rde_eco,bench_workload_from_ns,3485
kapiti_rde_eco,bench_workload_to_ns,7836
kapiti_rde_eco,cell_area_um2,3207.83
kapiti_rde_eco,core_area_um2,144489
kapiti_rde_eco,die_area_um2,146677
kapiti_rde_eco,excepted_endpoints,1383
kapiti_rde_eco,exceptions,28
kapiti_rde_eco,hold_slack_ns,0.015183
kapiti_rde_eco,max_delays_ns,56.344
kapiti_rde_eco,period_ns,1.176
kapiti_rde_eco,power_mw,206.499
kapiti_rde_eco,setup_slack_ns,0.055353
kapiti_rde_eco,synth_cells,15834
kapiti_rde_eco,timed_endpoints,34530
kapiti_rde_eco,wire_length_um,428800
