name,figure,value
kapiti_port,bench_decision_cycles,3.854
kapiti_port,bench_latency_cycles,18
kapiti_port,bench_mbist_cycles,2567
kapiti_port,bench_segment_cycles,1
kapiti_port,bench_workload_from_ns,3485
kapiti_port,bench_workload_to_ns,7836
kapiti_port,cell_area_um2,7998.17
kapiti_port,core_area_um2,23981.7
kapiti_port,die_area_um2,24657.2
kapiti_port,excepted_endpoints,5056
kapiti_port,exceptions,16
kapiti_port,hold_slack_ns,0.014575
kapiti_port,max_delays_ns,22.816
kapiti_port,period_ns,1.176
kapiti_port,power_mw,43.3077
kapiti_port,setup_slack_ns,0.023727
kapiti_port,synth_cells,35927
kapiti_port,timed_endpoints,108296
kapiti_port,wire_length_um,339405
kapiti_rde,bench_decision_cycles,3.854
kapiti_rde,bench_latency_cycles,18
kapiti_rde,bench_mbist_cycles,2567
kapiti_rde,bench_segment_cycles,1
kapiti_rde,bench_workload_from_ns,3485
kapiti_rde,bench_workload_to_ns,7836
kapiti_rde,cell_area_um2,3320.11
kapiti_rde,core_area_um2,144377
kapiti_rde,die_area_um2,146564
kapiti_rde,excepted_endpoints,1142
kapiti_rde,exceptions,26
kapiti_rde,hold_slack_ns,0.01439
kapiti_rde,max_delays_ns,43.992
kapiti_rde,period_ns,1.176
kapiti_rde,power_mw,207.828
kapiti_rde,setup_slack_ns,0.051207
kapiti_rde,synth_cells,15781
kapiti_rde,timed_endpoints,34437
kapiti_rde,wire_length_um,425097
