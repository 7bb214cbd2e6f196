name,figure,value
dtb_thread,bench_enqueue_uops_per_cycle,4
dtb_thread,bench_flush_to_first_uop_cycles,6
dtb_thread,bench_flush_to_replay_cycles,6
dtb_thread,bench_replay_uops_per_cycle,4
dtb_thread,bench_replay_uops_per_cycle_mid_group,3.974
dtb_thread,cell_area_um2,1741.49
dtb_thread,core_area_um2,7108.45
dtb_thread,die_area_um2,7341.03
dtb_thread,excepted_endpoints,0
dtb_thread,exceptions,2
dtb_thread,hold_slack_ns,0.012159
dtb_thread,period_ns,1.25
dtb_thread,power_mw,49.0983
dtb_thread,setup_slack_ns,0.102539
dtb_thread,synth_cells,8805
dtb_thread,timed_endpoints,11294
dtb_thread,wire_length_um,142394
dtb_thread.eco,bench_enqueue_uops_per_cycle,4
dtb_thread.eco,bench_flush_to_first_uop_cycles,6
dtb_thread.eco,bench_flush_to_replay_cycles,6
dtb_thread.eco,bench_replay_uops_per_cycle,4
dtb_thread.eco,bench_replay_uops_per_cycle_mid_group,3.974
dtb_thread.eco,cell_area_um2,1744.31
dtb_thread.eco,core_area_um2,7108.45
dtb_thread.eco,die_area_um2,7341.03
dtb_thread.eco,excepted_endpoints,0
dtb_thread.eco,exceptions,2
dtb_thread.eco,hold_slack_ns,0.012293
dtb_thread.eco,period_ns,1.25
dtb_thread.eco,power_mw,49.0853
dtb_thread.eco,setup_slack_ns,0.100577
dtb_thread.eco,synth_cells,8804
dtb_thread.eco,timed_endpoints,11294
dtb_thread.eco,wire_length_um,142749
