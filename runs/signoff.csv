name,figure,value
vma,bench_latency_cycles,10
vma,bench_left_beats_per_kcycle,1000
vma,bench_right_beats_per_kcycle,1000
vma,bench_workload_end_ns,4219
vma,bench_workload_start_ns,19
vma,cell_area_um2,2116.88
vma,core_area_um2,56830.3
vma,die_area_um2,58937.1
vma,excepted_endpoints,16
vma,exceptions,7
vma,hold_slack_ns,0.004904
vma,max_delays_ns,12.829
vma,period_ns,0.943
vma,power_mw,85.6999
vma,setup_slack_ns,0.015229
vma,synth_cells,8435
vma,timed_endpoints,14462
vma,wire_length_um,309444
vma_bank,bench_latency_cycles,10
vma_bank,bench_left_beats_per_kcycle,1000
vma_bank,bench_right_beats_per_kcycle,1000
vma_bank,bench_workload_end_ns,4219
vma_bank,bench_workload_start_ns,19
vma_bank,cell_area_um2,1225.76
vma_bank,core_area_um2,4658.14
vma_bank,die_area_um2,4870.89
vma_bank,excepted_endpoints,0
vma_bank,exceptions,2
vma_bank,hold_slack_ns,0.003925
vma_bank,period_ns,0.943
vma_bank,power_mw,8.97848
vma_bank,setup_slack_ns,0.047225
vma_bank,synth_cells,6461
vma_bank,timed_endpoints,7316
vma_bank,wire_length_um,60304
vma_bank_eco,bench_latency_cycles,10
vma_bank_eco,bench_left_beats_per_kcycle,1000
vma_bank_eco,bench_right_beats_per_kcycle,1000
vma_bank_eco,bench_workload_end_ns,4219
vma_bank_eco,bench_workload_start_ns,19
vma_bank_eco,cell_area_um2,1354.13
vma_bank_eco,core_area_um2,4658.14
vma_bank_eco,die_area_um2,4870.89
vma_bank_eco,excepted_endpoints,0
vma_bank_eco,exceptions,2
vma_bank_eco,hold_slack_ns,0.003909
vma_bank_eco,period_ns,0.943
vma_bank_eco,power_mw,9.24579
vma_bank_eco,setup_slack_ns,0.044313
vma_bank_eco,synth_cells,7223
vma_bank_eco,timed_endpoints,7844
vma_bank_eco,wire_length_um,65829.8
vma_bank_row,bench_latency_cycles,10
vma_bank_row,bench_left_beats_per_kcycle,1000
vma_bank_row,bench_right_beats_per_kcycle,1000
vma_bank_row,bench_workload_end_ns,4219
vma_bank_row,bench_workload_start_ns,19
vma_bank_row,cell_area_um2,1373.23
vma_bank_row,core_area_um2,4912.88
vma_bank_row,die_area_um2,5142.42
vma_bank_row,excepted_endpoints,0
vma_bank_row,exceptions,2
vma_bank_row,hold_slack_ns,0.001792
vma_bank_row,period_ns,0.943
vma_bank_row,power_mw,9.46049
vma_bank_row,setup_slack_ns,0.01993
vma_bank_row,synth_cells,7223
vma_bank_row,timed_endpoints,7844
vma_bank_row,wire_length_um,85591.1
vma_eco,bench_latency_cycles,10
vma_eco,bench_left_beats_per_kcycle,1000
vma_eco,bench_right_beats_per_kcycle,1000
vma_eco,bench_workload_end_ns,4219
vma_eco,bench_workload_start_ns,19
vma_eco,cell_area_um2,2117
vma_eco,core_area_um2,56830.3
vma_eco,die_area_um2,58937.1
vma_eco,excepted_endpoints,16
vma_eco,exceptions,6
vma_eco,hold_slack_ns,0.005076
vma_eco,max_delays_ns,12.829
vma_eco,period_ns,0.943
vma_eco,power_mw,87.6396
vma_eco,setup_slack_ns,0.015229
vma_eco,synth_cells,8435
vma_eco,timed_endpoints,14494
vma_eco,wire_length_um,309446
vma_row,bench_latency_cycles,10
vma_row,bench_left_beats_per_kcycle,1000
vma_row,bench_right_beats_per_kcycle,1000
vma_row,bench_workload_end_ns,4219
vma_row,bench_workload_start_ns,19
vma_row,cell_area_um2,2227.58
vma_row,core_area_um2,54703.7
vma_row,die_area_um2,56871.1
vma_row,excepted_endpoints,16
vma_row,exceptions,6
vma_row,hold_slack_ns,0.014553
vma_row,max_delays_ns,12.829
vma_row,period_ns,0.943
vma_row,power_mw,92.4318
vma_row,setup_slack_ns,0.006785
vma_row,synth_cells,8435
vma_row,timed_endpoints,14494
vma_row,wire_length_um,313087
