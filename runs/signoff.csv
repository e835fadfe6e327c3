name,figure,value
milos_ece,bench_alternating_rd_block_cycles,129.22
milos_ece,bench_alternating_wr_block_cycles,128
milos_ece,bench_dense7_rd_block_cycles,128
milos_ece,bench_dense7_wr_block_cycles,128
milos_ece,bench_dense8_rd_block_cycles,128
milos_ece,bench_dense8_wr_block_cycles,128
milos_ece,bench_escapes_rd_block_cycles,128
milos_ece,bench_escapes_wr_block_cycles,128
milos_ece,bench_idle_end_ns,15251.7
milos_ece,bench_idle_start_ns,13551.7
milos_ece,bench_load_end_ns,12123.4
milos_ece,bench_load_start_ns,9237.5
milos_ece,bench_raw_rd_block_cycles,128
milos_ece,bench_raw_run_rd_block_cycles,128
milos_ece,bench_raw_run_wr_block_cycles,128
milos_ece,bench_raw_wr_block_cycles,128
milos_ece,bench_rd_block_cycles,128
milos_ece,bench_typical_rd_block_cycles,128
milos_ece,bench_typical_wr_block_cycles,128
milos_ece,bench_wr_block_cycles,128
milos_ece,bench_zero_runs_rd_block_cycles,128
milos_ece,bench_zero_runs_wr_block_cycles,128
milos_ece,bench_zeros_rd_block_cycles,128
milos_ece,bench_zeros_wr_block_cycles,128
milos_ece,cell_area_um2,21477.8
milos_ece,cell_power_mw,44.8981
milos_ece,core_area_um2,49739
milos_ece,die_area_um2,51724.4
milos_ece,excepted_endpoints,420
milos_ece,exceptions,16
milos_ece,hold_slack_ns,0.006596
milos_ece,max_delays_ns,0.68
milos_ece,period_ns,0.68
milos_ece,power_mw,293.931
milos_ece,setup_slack_ns,0.006474
milos_ece,synth_cells,106049
milos_ece,timed_endpoints,123594
milos_ece,wire_length_um,1.43162e+06
milos_ece_a1,bench_alternating_rd_block_cycles,129.22
milos_ece_a1,bench_alternating_wr_block_cycles,128
milos_ece_a1,bench_dense7_rd_block_cycles,128
milos_ece_a1,bench_dense7_wr_block_cycles,128
milos_ece_a1,bench_dense8_rd_block_cycles,128
milos_ece_a1,bench_dense8_wr_block_cycles,128
milos_ece_a1,bench_escapes_rd_block_cycles,128
milos_ece_a1,bench_escapes_wr_block_cycles,128
milos_ece_a1,bench_idle_end_ns,15243.6
milos_ece_a1,bench_idle_start_ns,13543.6
milos_ece_a1,bench_load_end_ns,12115.2
milos_ece_a1,bench_load_start_ns,9229.3
milos_ece_a1,bench_raw_rd_block_cycles,128
milos_ece_a1,bench_raw_run_rd_block_cycles,128
milos_ece_a1,bench_raw_run_wr_block_cycles,128
milos_ece_a1,bench_raw_wr_block_cycles,128
milos_ece_a1,bench_rd_block_cycles,128
milos_ece_a1,bench_typical_rd_block_cycles,128
milos_ece_a1,bench_typical_wr_block_cycles,128
milos_ece_a1,bench_wr_block_cycles,128
milos_ece_a1,bench_zero_runs_rd_block_cycles,128
milos_ece_a1,bench_zero_runs_wr_block_cycles,128
milos_ece_a1,bench_zeros_rd_block_cycles,128
milos_ece_a1,bench_zeros_wr_block_cycles,128
milos_ece_a1,cell_area_um2,21448.7
milos_ece_a1,core_area_um2,49739
milos_ece_a1,die_area_um2,51724.4
milos_ece_a1,excepted_endpoints,424
milos_ece_a1,exceptions,16
milos_ece_a1,hold_slack_ns,0.000866
milos_ece_a1,max_delays_ns,0.68
milos_ece_a1,period_ns,0.68
milos_ece_a1,power_mw,296.475
milos_ece_a1,setup_slack_ns,0.020586
milos_ece_a1,spare_gates_threshold,14
milos_ece_a1,spare_gates_word_status,30
milos_ece_a1,synth_cells,104452
milos_ece_a1,timed_endpoints,123394
milos_ece_a1,wire_length_um,1.41798e+06
