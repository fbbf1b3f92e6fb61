name,figure,value
voq_slice,bench_back_to_back_egress_cells_per_cycle,1
voq_slice,bench_back_to_back_ingress_cells_per_cycle,1
voq_slice,bench_egress_cells_per_cycle,1
voq_slice,bench_grant_latency_cycles,6
voq_slice,bench_grants_checked,3377
voq_slice,bench_idle_end_ns,7540.9
voq_slice,bench_idle_start_ns,6429.9
voq_slice,bench_ingress_cells_per_cycle,1
voq_slice,bench_queues_emptied_with_grants_in_flight,92
voq_slice,bench_steady_end_ns,5435.6
voq_slice,bench_steady_start_ns,991.6
voq_slice,cell_area_um2,4962.33
voq_slice,core_area_um2,36078.2
voq_slice,die_area_um2,37002.9
voq_slice,excepted_endpoints,0
voq_slice,exceptions,2
voq_slice,hold_slack_ns,0.004506
voq_slice,period_ns,1.111
voq_slice,power_mw,122.526
voq_slice,setup_slack_ns,0.013709
voq_slice,synth_cells,28069
voq_slice,timed_endpoints,27708
voq_slice,wire_length_um,446864
voq_top,bench_all_pairs_credits_per_cycle,4
voq_top,bench_all_pairs_egress_cells_per_cycle,3.921
voq_top,bench_all_pairs_longest_wait_grants,60
voq_top,bench_back_to_back_egress_cells_per_cycle,1
voq_top,bench_back_to_back_ingress_cells_per_cycle,1
voq_top,bench_back_to_back_longest_gap_cycles,0
voq_top,bench_egress_cells_per_cycle,8
voq_top,bench_grants_checked,5320
voq_top,bench_idle_end_ns,3592.3
voq_top,bench_idle_start_ns,2480.3
voq_top,bench_ingress_cells_per_cycle,8
voq_top,bench_queues_emptied_with_grants_in_flight,394
voq_top,bench_steady_end_ns,2267.9
voq_top,bench_steady_start_ns,1155.9
voq_top,cell_area_um2,7710.27
voq_top,core_area_um2,352362
voq_top,die_area_um2,355805
voq_top,excepted_endpoints,7080
voq_top,exceptions,15
voq_top,hold_slack_ns,0.006315
voq_top,max_delays_ns,2.5
voq_top,multicycles,3
voq_top,period_ns,1.111
voq_top,power_mw,484.723
voq_top,setup_slack_ns,0.015017
voq_top,synth_cells,25134
voq_top,timed_endpoints,37989
voq_top,wire_length_um,747916
