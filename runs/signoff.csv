name,figure,value
highworth_l1,bench_acquire_cycles,72
highworth_l1,bench_bytes_per_cycle,128
highworth_l1,bench_hit_latency_cycles,9
highworth_l1,bench_same_line_bytes_per_cycle,77
highworth_l1,bench_workload_from_ns,492
highworth_l1,bench_workload_to_ns,919
highworth_l1,cell_area_um2,30318.4
highworth_l1,core_area_um2,437629
highworth_l1,die_area_um2,443524
highworth_l1,excepted_endpoints,328
highworth_l1,exceptions,4
highworth_l1,hold_slack_ns,-0.01023
highworth_l1,max_delays_ns,6.112
highworth_l1,period_ns,0.833
highworth_l1,power_mw,63.7248
highworth_l1,setup_slack_ns,0.000178
highworth_l1,synth_cells,89426
highworth_l1,timed_endpoints,210580
highworth_l1,wire_length_um,5.90759e+06
l1_bank,bench_acquire_cycles,72
l1_bank,bench_bytes_per_cycle,128
l1_bank,bench_hit_latency_cycles,9
l1_bank,bench_same_line_bytes_per_cycle,77
l1_bank,bench_workload_from_ns,492
l1_bank,bench_workload_to_ns,919
l1_bank,cell_area_um2,6891.27
l1_bank,core_area_um2,29306.5
l1_bank,die_area_um2,29638.2
l1_bank,excepted_endpoints,0
l1_bank,exceptions,1
l1_bank,hold_slack_ns,0.009433
l1_bank,period_ns,0.833
l1_bank,power_mw,87.5875
l1_bank,setup_slack_ns,0.028222
l1_bank,synth_cells,29825
l1_bank,timed_endpoints,48392
l1_bank,wire_length_um,501780
l1_bank_eco,bench_acquire_cycles,72
l1_bank_eco,bench_bytes_per_cycle,128
l1_bank_eco,bench_hit_latency_cycles,9
l1_bank_eco,bench_same_line_bytes_per_cycle,77
l1_bank_eco,bench_workload_from_ns,492
l1_bank_eco,bench_workload_to_ns,919
l1_bank_eco,cell_area_um2,6928.59
l1_bank_eco,core_area_um2,29306.5
l1_bank_eco,die_area_um2,29638.2
l1_bank_eco,excepted_endpoints,0
l1_bank_eco,exceptions,1
l1_bank_eco,hold_slack_ns,0.009096
l1_bank_eco,period_ns,0.833
l1_bank_eco,power_mw,87.5941
l1_bank_eco,setup_slack_ns,0.008969
l1_bank_eco,synth_cells,29941
l1_bank_eco,timed_endpoints,48392
l1_bank_eco,wire_length_um,504486
