name,figure,value
rob_partition,cell_area_um2,4305.15
rob_partition,core_area_um2,11957.4
rob_partition,die_area_um2,12434.5
rob_partition,excepted_endpoints,0
rob_partition,exceptions,2
rob_partition,hold_slack_ns,0.00468
rob_partition,period_ns,0.941
rob_partition,power_mw,23.8186
rob_partition,setup_slack_ns,0.017733
rob_partition,synth_cells,20373
rob_partition,timed_endpoints,45817
rob_partition,wire_length_um,253609
rob_top,bench_backpressure_egress_beats,1536
rob_top,bench_cycles,5768
rob_top,bench_egress_residues_per_cycle,16
rob_top,bench_ingress_residues_per_cycle,16
rob_top,bench_mixed_egress_residues_per_cycle,9.167
rob_top,bench_release_latency_cycles,18
rob_top,bench_slot_reuse_stall_cycles,61
rob_top,cell_area_um2,7464.58
rob_top,core_area_um2,74796.1
rob_top,die_area_um2,75987.2
rob_top,excepted_endpoints,292
rob_top,exceptions,13
rob_top,hold_slack_ns,0.000911
rob_top,max_delays_ns,1.941
rob_top,period_ns,0.941
rob_top,power_mw,128.569
rob_top,setup_slack_ns,-0.015284
rob_top,synth_cells,25829
rob_top,timed_endpoints,75116
rob_top,wire_length_um,693864
