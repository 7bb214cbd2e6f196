# Trace buffer top (dtb_top): decode input stage, flush and retirement distribution,
# replay arbiter and return mux, AHB-Lite registers, and eight dtb_thread partitions.
kind = "block"
kit = "asap7"
cells = 30000                  # ceiling: twice the top's own 15,000-cell estimate

[limits]
ir_drop_pct = 2.2              # the top's share of the 3% static drop per rail; dtb_thread holds 0.8

[routing]
top_layer = "M7"               # the top routes signals to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Decode link and stall, north edge
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Flush, west edge
[[timing.port]]
name = "fl_*"
modes = ["func"]
input_ns = [0.0, 0.685]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Retirement, west edge
[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.685]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Replay to rename, south edge
[[timing.port]]
name = "rpl_*"
modes = ["func"]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AHB-Lite on fab_clk, east edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan chains, shifted at 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload of the top bench
[[goal]]
figure = "bench_replay_uops_per_cycle"
min = 4.0

[[goal]]
figure = "bench_enqueue_uops_per_cycle"
min = 4.0

[[goal]]
figure = "bench_flush_to_replay_cycles"
max = 8

# Flush to the first replayed group that carries micro-ops, for flushes that replay any
[[goal]]
figure = "bench_flush_to_first_uop_cycles"
max = 8

# The fixed latency holds for every flush of every run, the latency search included
[[goal]]
figure = "bench_max_flush_to_replay_cycles"
max = 8

[[goal]]
figure = "bench_max_flush_to_first_uop_cycles"
max = 8

# Outline frozen with the RTL: die 726.84 x 181.71 um, 4:1, from the partitions at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 132075
