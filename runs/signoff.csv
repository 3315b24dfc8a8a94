name,figure,value
score_partition,bench_latency_cycles,25
score_partition,bench_tokens_per_cycle,2
score_partition,cell_area_um2,2749
score_partition,core_area_um2,14640
score_partition,die_area_um2,15171.9
score_partition,excepted_endpoints,0
score_partition,exceptions,1
score_partition,hold_slack_ns,0.006278
score_partition,period_ns,1
score_partition,power_mw,46.0766
score_partition,setup_slack_ns,0.045426
score_partition,synth_cells,15711
score_partition,timed_endpoints,11792
score_partition,wire_length_um,150809
score_partition_1100mhz,bench_latency_cycles,25
score_partition_1100mhz,bench_tokens_per_cycle,2
score_partition_1100mhz,cell_area_um2,2619.62
score_partition_1100mhz,core_area_um2,14640
score_partition_1100mhz,die_area_um2,15171.9
score_partition_1100mhz,excepted_endpoints,0
score_partition_1100mhz,exceptions,1
score_partition_1100mhz,hold_slack_ns,0.007352
score_partition_1100mhz,period_ns,0.909
score_partition_1100mhz,power_mw,50.1712
score_partition_1100mhz,setup_slack_ns,0.042952
score_partition_1100mhz,synth_cells,15944
score_partition_1100mhz,timed_endpoints,11792
score_partition_1100mhz,wire_length_um,150679
score_partition_r12,bench_latency_cycles,25
score_partition_r12,bench_tokens_per_cycle,2
score_partition_r12,cell_area_um2,2649.7
score_partition_r12,core_area_um2,14640
score_partition_r12,die_area_um2,15171.9
score_partition_r12,excepted_endpoints,0
score_partition_r12,exceptions,1
score_partition_r12,hold_slack_ns,0.007825
score_partition_r12,period_ns,1
score_partition_r12,power_mw,45.7602
score_partition_r12,setup_slack_ns,0.045626
score_partition_r12,synth_cells,15711
score_partition_r12,timed_endpoints,11792
score_partition_r12,wire_length_um,150014
score_partition_r14,bench_latency_cycles,25
score_partition_r14,bench_tokens_per_cycle,2
score_partition_r14,cell_area_um2,2644.78
score_partition_r14,core_area_um2,14640
score_partition_r14,die_area_um2,15171.9
score_partition_r14,excepted_endpoints,0
score_partition_r14,exceptions,1
score_partition_r14,hold_slack_ns,0.007878
score_partition_r14,period_ns,0.909
score_partition_r14,power_mw,50.3282
score_partition_r14,setup_slack_ns,0.009908
score_partition_r14,synth_cells,15812
score_partition_r14,timed_endpoints,11792
score_partition_r14,wire_length_um,150583
selenge_idx,bench_latency_cycles,25
selenge_idx,bench_tokens_per_cycle,2
selenge_idx,cell_area_um2,5105.74
selenge_idx,core_area_um2,159054
selenge_idx,die_area_um2,160833
selenge_idx,excepted_endpoints,340
selenge_idx,exceptions,7
selenge_idx,hold_slack_ns,0.008737
selenge_idx,max_delays_ns,11
selenge_idx,period_ns,1
selenge_idx,power_mw,381.783
selenge_idx,setup_slack_ns,0.021666
selenge_idx,synth_cells,18712
selenge_idx,timed_endpoints,34674
selenge_idx,wire_length_um,608012
selenge_idx_1100mhz,bench_latency_cycles,25
selenge_idx_1100mhz,bench_tokens_per_cycle,2
selenge_idx_1100mhz,cell_area_um2,4636.89
selenge_idx_1100mhz,core_area_um2,159054
selenge_idx_1100mhz,die_area_um2,160833
selenge_idx_1100mhz,excepted_endpoints,340
selenge_idx_1100mhz,exceptions,7
selenge_idx_1100mhz,hold_slack_ns,0.011955
selenge_idx_1100mhz,max_delays_ns,10.909
selenge_idx_1100mhz,period_ns,0.909
selenge_idx_1100mhz,power_mw,415.598
selenge_idx_1100mhz,setup_slack_ns,0.021419
selenge_idx_1100mhz,synth_cells,18816
selenge_idx_1100mhz,timed_endpoints,34664
selenge_idx_1100mhz,wire_length_um,617402
selenge_idx_eco1,bench_latency_cycles,25
selenge_idx_eco1,bench_tokens_per_cycle,2
selenge_idx_eco1,cell_area_um2,5107.16
selenge_idx_eco1,core_area_um2,159054
selenge_idx_eco1,die_area_um2,160833
selenge_idx_eco1,excepted_endpoints,340
selenge_idx_eco1,exceptions,7
selenge_idx_eco1,hold_slack_ns,0.008737
selenge_idx_eco1,max_delays_ns,11
selenge_idx_eco1,period_ns,1
selenge_idx_eco1,power_mw,381.789
selenge_idx_eco1,setup_slack_ns,0.021429
selenge_idx_eco1,synth_cells,18553
selenge_idx_eco1,timed_endpoints,34674
selenge_idx_eco1,wire_length_um,609009
selenge_idx_eco2,bench_latency_cycles,25
selenge_idx_eco2,bench_tokens_per_cycle,2
selenge_idx_eco2,cell_area_um2,4629.75
selenge_idx_eco2,core_area_um2,159054
selenge_idx_eco2,die_area_um2,160833
selenge_idx_eco2,excepted_endpoints,340
selenge_idx_eco2,exceptions,7
selenge_idx_eco2,hold_slack_ns,0.012075
selenge_idx_eco2,max_delays_ns,10.909
selenge_idx_eco2,period_ns,0.909
selenge_idx_eco2,power_mw,416.346
selenge_idx_eco2,setup_slack_ns,0.021549
selenge_idx_eco2,synth_cells,18825
selenge_idx_eco2,timed_endpoints,34676
selenge_idx_eco2,wire_length_um,608691
selenge_idx_r12,bench_latency_cycles,25
selenge_idx_r12,bench_tokens_per_cycle,2
selenge_idx_r12,cell_area_um2,4531.58
selenge_idx_r12,core_area_um2,159054
selenge_idx_r12,die_area_um2,160833
selenge_idx_r12,excepted_endpoints,340
selenge_idx_r12,exceptions,7
selenge_idx_r12,hold_slack_ns,0.010997
selenge_idx_r12,max_delays_ns,11
selenge_idx_r12,period_ns,1
selenge_idx_r12,power_mw,378.081
selenge_idx_r12,setup_slack_ns,0.020366
selenge_idx_r12,synth_cells,18622
selenge_idx_r12,timed_endpoints,34650
selenge_idx_r12,wire_length_um,598731
selenge_idx_r14,bench_latency_cycles,25
selenge_idx_r14,bench_tokens_per_cycle,2
selenge_idx_r14,cell_area_um2,4629.75
selenge_idx_r14,core_area_um2,159054
selenge_idx_r14,die_area_um2,160833
selenge_idx_r14,excepted_endpoints,340
selenge_idx_r14,exceptions,7
selenge_idx_r14,hold_slack_ns,0.011936
selenge_idx_r14,max_delays_ns,10.909
selenge_idx_r14,period_ns,0.909
selenge_idx_r14,power_mw,416.346
selenge_idx_r14,setup_slack_ns,0.021549
selenge_idx_r14,synth_cells,18625
selenge_idx_r14,timed_endpoints,34676
selenge_idx_r14,wire_length_um,608678
