name,figure,value
dtb_thread,bench_enqueue_uops_per_cycle,4
dtb_thread,bench_flush_to_first_uop_cycles,6
dtb_thread,bench_flush_to_replay_cycles,6
dtb_thread,bench_replay_uops_per_cycle,4
dtb_thread,bench_replay_uops_per_cycle_mid_group,3.974
dtb_thread,cell_area_um2,1730.47
dtb_thread,core_area_um2,7108.45
dtb_thread,die_area_um2,7341.03
dtb_thread,excepted_endpoints,0
dtb_thread,exceptions,1
dtb_thread,hold_slack_ns,0.011492
dtb_thread,period_ns,1.25
dtb_thread,power_mw,49.0749
dtb_thread,setup_slack_ns,0.098033
dtb_thread,synth_cells,8805
dtb_thread,timed_endpoints,13590
dtb_thread,wire_length_um,142046
dtb_thread.eco,bench_enqueue_uops_per_cycle,4
dtb_thread.eco,bench_flush_to_first_uop_cycles,6
dtb_thread.eco,bench_flush_to_replay_cycles,6
dtb_thread.eco,bench_replay_uops_per_cycle,4
dtb_thread.eco,bench_replay_uops_per_cycle_mid_group,3.974
dtb_thread.eco,cell_area_um2,1730.47
dtb_thread.eco,core_area_um2,7108.45
dtb_thread.eco,die_area_um2,7341.03
dtb_thread.eco,excepted_endpoints,0
dtb_thread.eco,exceptions,1
dtb_thread.eco,hold_slack_ns,0.011491
dtb_thread.eco,period_ns,1.25
dtb_thread.eco,power_mw,49.0622
dtb_thread.eco,setup_slack_ns,0.097978
dtb_thread.eco,synth_cells,8804
dtb_thread.eco,timed_endpoints,13590
dtb_thread.eco,wire_length_um,142452
dtb_top,bench_enqueue_uops_per_cycle,4
dtb_top,bench_flush_to_first_uop_cycles,6
dtb_top,bench_flush_to_replay_cycles,6
dtb_top,bench_replay_uops_per_cycle,4
dtb_top,bench_replay_uops_per_cycle_mid_group,3.974
dtb_top,cell_area_um2,3356.27
dtb_top,core_area_um2,130116
dtb_top,die_area_um2,132074
dtb_top,excepted_endpoints,278
dtb_top,exceptions,13
dtb_top,hold_slack_ns,0.01552
dtb_top,max_delays_ns,1.25
dtb_top,period_ns,1.25
dtb_top,power_mw,402.199
dtb_top,setup_slack_ns,0.152651
dtb_top,synth_cells,19561
dtb_top,timed_endpoints,25938
dtb_top,wire_length_um,813215
dtb_top.eco,bench_enqueue_uops_per_cycle,4
dtb_top.eco,bench_flush_to_first_uop_cycles,6
dtb_top.eco,bench_flush_to_replay_cycles,6
dtb_top.eco,bench_replay_uops_per_cycle,4
dtb_top.eco,bench_replay_uops_per_cycle_mid_group,3.974
dtb_top.eco,cell_area_um2,3356.27
dtb_top.eco,core_area_um2,130116
dtb_top.eco,die_area_um2,132074
dtb_top.eco,excepted_endpoints,278
dtb_top.eco,exceptions,13
dtb_top.eco,hold_slack_ns,0.01552
dtb_top.eco,max_delays_ns,1.25
dtb_top.eco,period_ns,1.25
dtb_top.eco,power_mw,401.993
dtb_top.eco,setup_slack_ns,0.152651
dtb_top.eco,synth_cells,19561
dtb_top.eco,timed_endpoints,25938
dtb_top.eco,wire_length_um,813215
