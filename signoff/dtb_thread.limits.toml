# Thread partition (dtb_thread): one per thread, placed eight times in dtb_top.
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the partition's 22,000-cell estimate

[limits]
ir_drop_pct = 0.8              # the partition's share of the 3% static drop per rail; dtb_top holds 2.2

[power]
macro_mw.fakeregfile_64x64 = 1.5   # each SRAM, for the static IR-drop analysis

[routing]
top_layer = "M6"               # partitions route signals to M6
top_supply_layer = "M7"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Outline frozen with the RTL: die 57.24 x 128.25 um, the core sized for 53% utilization
[[goal]]
figure = "die_area_um2"
max = 7341.1
