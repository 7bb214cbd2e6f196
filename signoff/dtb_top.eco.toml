# Trace buffer top with the eight changed partitions, signed off after the changed partition
# with the frozen top's limits. Its DEF and netlist are the frozen files themselves, so it needs
# no [frozen] table; make eco builds the GDS and the partition's views under build/eco. This
# file repeats the frozen top's configuration apart from this head and the partition's entry.
include = "signoff/dtb_top.limits.toml"
design = "build/eco/designs/dtb_top.json"

[vars]
thread_slow = "build/eco/dtb_thread/views/dtb_thread_ss.lib"
thread_typical = "build/eco/dtb_thread/views/dtb_thread_tt.lib"
thread_fast = "build/eco/dtb_thread/views/dtb_thread_ff.lib"

[files]
synth = "build/dtb_top/synth/dtb_top.v"
def = "build/dtb_top/6_final.def"
gds = "build/eco/dtb_top/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/dtb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtb_top.shift.sdc"]

# SRAM, typical view only; it stands inside the partitions
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["sim/fakeregfile_64x64.sv"]

# hardened partition, simulated as its RTL
[[macro]]
name = "dtb_thread"
lef = "build/eco/dtb_thread/views/dtb_thread.lef"
gds = "build/eco/dtb_thread/6_final.gds"
report = "build/signoff/dtb_thread.eco/report.json"
lib = { slow = "$thread_slow", typical = "$thread_typical", fast = "$thread_fast" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains by location after global placement; the RTL ties the top's scan_out low"

# The top's first chain passes from its fab_clk flops to its core_clk flops through a lockup
# latch, which holds the last fab_clk flop's value for half a cycle in shift mode.
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch of the scan chain that passes from fab_clk to core_clk flops; it is transparent while the clock is low and only shift mode uses it"

# unused AHB-Lite inputs
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the subordinate decodes no burst or protection, tells IDLE and BUSY from NONSEQ and SEQ by htrans[1] alone, and has no register wider than 8 bits"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.config_req*", "u_config_cdc.snap_req*", "u_config_cdc.flag_ack*", "u_config_cdc.reset_seen*", "u_config_cdc.config_ack*", "u_config_cdc.snap_ack*"]
reason = "request and acknowledge levels of the configuration and snapshot handshakes, and the core's reset-seen flag and its acknowledge, each held until answered and taken by a two-flop dtb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.hold_enable*", "u_config_cdc.hold_watermark*"]
reason = "configuration held in the fabric until acknowledged; the core copy loads it under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.snap_select*", "u_config_cdc.snapshot*"]
reason = "the one-hot counter select is held in the fabric while the snapshot request is up, and the core loads the snapshot under the synchronized request; the snapshot is held in the core until the fabric has seen its acknowledge, under which the read data register loads it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asynchronous core reset, asserted at once and released through the two-flop dtb_reset_sync"

# Power comes from the workload run. The block is fed from the core's grid
# through pads of 16 um on a 40 um grid for each rail, and each feed is the M9
# strap under its pad, given here as three points along the pad. First
# estimate, until the core's pad grid is known: pads over every other M9 strap
# of each rail as the floorplan draws them (VDD from x = 14.472, VSS from
# x = 24.480, both 40.032 um apart), VDD rows at y = 20, 60, 100 and 140 um,
# and VSS rows 20 um higher.
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 14.472, 12.28], ["M9", 14.472, 20.00], ["M9", 14.472, 28.00],
    ["M9", 54.504, 12.28], ["M9", 54.504, 20.00], ["M9", 54.504, 28.00],
    ["M9", 94.536, 12.28], ["M9", 94.536, 20.00], ["M9", 94.536, 28.00],
    ["M9", 134.568, 12.28], ["M9", 134.568, 20.00], ["M9", 134.568, 28.00],
    ["M9", 174.600, 12.28], ["M9", 174.600, 20.00], ["M9", 174.600, 28.00],
    ["M9", 214.632, 12.28], ["M9", 214.632, 20.00], ["M9", 214.632, 28.00],
    ["M9", 254.664, 12.28], ["M9", 254.664, 20.00], ["M9", 254.664, 28.00],
    ["M9", 294.696, 12.28], ["M9", 294.696, 20.00], ["M9", 294.696, 28.00],
    ["M9", 334.728, 12.28], ["M9", 334.728, 20.00], ["M9", 334.728, 28.00],
    ["M9", 374.760, 12.28], ["M9", 374.760, 20.00], ["M9", 374.760, 28.00],
    ["M9", 414.792, 12.28], ["M9", 414.792, 20.00], ["M9", 414.792, 28.00],
    ["M9", 454.824, 12.28], ["M9", 454.824, 20.00], ["M9", 454.824, 28.00],
    ["M9", 494.856, 12.28], ["M9", 494.856, 20.00], ["M9", 494.856, 28.00],
    ["M9", 534.888, 12.28], ["M9", 534.888, 20.00], ["M9", 534.888, 28.00],
    ["M9", 574.920, 12.28], ["M9", 574.920, 20.00], ["M9", 574.920, 28.00],
    ["M9", 614.952, 12.28], ["M9", 614.952, 20.00], ["M9", 614.952, 28.00],
    ["M9", 654.984, 12.28], ["M9", 654.984, 20.00], ["M9", 654.984, 28.00],
    ["M9", 695.016, 12.28], ["M9", 695.016, 20.00], ["M9", 695.016, 28.00],
    ["M9", 14.472, 52.00], ["M9", 14.472, 60.00], ["M9", 14.472, 68.00],
    ["M9", 54.504, 52.00], ["M9", 54.504, 60.00], ["M9", 54.504, 68.00],
    ["M9", 94.536, 52.00], ["M9", 94.536, 60.00], ["M9", 94.536, 68.00],
    ["M9", 134.568, 52.00], ["M9", 134.568, 60.00], ["M9", 134.568, 68.00],
    ["M9", 174.600, 52.00], ["M9", 174.600, 60.00], ["M9", 174.600, 68.00],
    ["M9", 214.632, 52.00], ["M9", 214.632, 60.00], ["M9", 214.632, 68.00],
    ["M9", 254.664, 52.00], ["M9", 254.664, 60.00], ["M9", 254.664, 68.00],
    ["M9", 294.696, 52.00], ["M9", 294.696, 60.00], ["M9", 294.696, 68.00],
    ["M9", 334.728, 52.00], ["M9", 334.728, 60.00], ["M9", 334.728, 68.00],
    ["M9", 374.760, 52.00], ["M9", 374.760, 60.00], ["M9", 374.760, 68.00],
    ["M9", 414.792, 52.00], ["M9", 414.792, 60.00], ["M9", 414.792, 68.00],
    ["M9", 454.824, 52.00], ["M9", 454.824, 60.00], ["M9", 454.824, 68.00],
    ["M9", 494.856, 52.00], ["M9", 494.856, 60.00], ["M9", 494.856, 68.00],
    ["M9", 534.888, 52.00], ["M9", 534.888, 60.00], ["M9", 534.888, 68.00],
    ["M9", 574.920, 52.00], ["M9", 574.920, 60.00], ["M9", 574.920, 68.00],
    ["M9", 614.952, 52.00], ["M9", 614.952, 60.00], ["M9", 614.952, 68.00],
    ["M9", 654.984, 52.00], ["M9", 654.984, 60.00], ["M9", 654.984, 68.00],
    ["M9", 695.016, 52.00], ["M9", 695.016, 60.00], ["M9", 695.016, 68.00],
    ["M9", 14.472, 92.00], ["M9", 14.472, 100.00], ["M9", 14.472, 108.00],
    ["M9", 54.504, 92.00], ["M9", 54.504, 100.00], ["M9", 54.504, 108.00],
    ["M9", 94.536, 92.00], ["M9", 94.536, 100.00], ["M9", 94.536, 108.00],
    ["M9", 134.568, 92.00], ["M9", 134.568, 100.00], ["M9", 134.568, 108.00],
    ["M9", 174.600, 92.00], ["M9", 174.600, 100.00], ["M9", 174.600, 108.00],
    ["M9", 214.632, 92.00], ["M9", 214.632, 100.00], ["M9", 214.632, 108.00],
    ["M9", 254.664, 92.00], ["M9", 254.664, 100.00], ["M9", 254.664, 108.00],
    ["M9", 294.696, 92.00], ["M9", 294.696, 100.00], ["M9", 294.696, 108.00],
    ["M9", 334.728, 92.00], ["M9", 334.728, 100.00], ["M9", 334.728, 108.00],
    ["M9", 374.760, 92.00], ["M9", 374.760, 100.00], ["M9", 374.760, 108.00],
    ["M9", 414.792, 92.00], ["M9", 414.792, 100.00], ["M9", 414.792, 108.00],
    ["M9", 454.824, 92.00], ["M9", 454.824, 100.00], ["M9", 454.824, 108.00],
    ["M9", 494.856, 92.00], ["M9", 494.856, 100.00], ["M9", 494.856, 108.00],
    ["M9", 534.888, 92.00], ["M9", 534.888, 100.00], ["M9", 534.888, 108.00],
    ["M9", 574.920, 92.00], ["M9", 574.920, 100.00], ["M9", 574.920, 108.00],
    ["M9", 614.952, 92.00], ["M9", 614.952, 100.00], ["M9", 614.952, 108.00],
    ["M9", 654.984, 92.00], ["M9", 654.984, 100.00], ["M9", 654.984, 108.00],
    ["M9", 695.016, 92.00], ["M9", 695.016, 100.00], ["M9", 695.016, 108.00],
    ["M9", 14.472, 132.00], ["M9", 14.472, 140.00], ["M9", 14.472, 148.00],
    ["M9", 54.504, 132.00], ["M9", 54.504, 140.00], ["M9", 54.504, 148.00],
    ["M9", 94.536, 132.00], ["M9", 94.536, 140.00], ["M9", 94.536, 148.00],
    ["M9", 134.568, 132.00], ["M9", 134.568, 140.00], ["M9", 134.568, 148.00],
    ["M9", 174.600, 132.00], ["M9", 174.600, 140.00], ["M9", 174.600, 148.00],
    ["M9", 214.632, 132.00], ["M9", 214.632, 140.00], ["M9", 214.632, 148.00],
    ["M9", 254.664, 132.00], ["M9", 254.664, 140.00], ["M9", 254.664, 148.00],
    ["M9", 294.696, 132.00], ["M9", 294.696, 140.00], ["M9", 294.696, 148.00],
    ["M9", 334.728, 132.00], ["M9", 334.728, 140.00], ["M9", 334.728, 148.00],
    ["M9", 374.760, 132.00], ["M9", 374.760, 140.00], ["M9", 374.760, 148.00],
    ["M9", 414.792, 132.00], ["M9", 414.792, 140.00], ["M9", 414.792, 148.00],
    ["M9", 454.824, 132.00], ["M9", 454.824, 140.00], ["M9", 454.824, 148.00],
    ["M9", 494.856, 132.00], ["M9", 494.856, 140.00], ["M9", 494.856, 148.00],
    ["M9", 534.888, 132.00], ["M9", 534.888, 140.00], ["M9", 534.888, 148.00],
    ["M9", 574.920, 132.00], ["M9", 574.920, 140.00], ["M9", 574.920, 148.00],
    ["M9", 614.952, 132.00], ["M9", 614.952, 140.00], ["M9", 614.952, 148.00],
    ["M9", 654.984, 132.00], ["M9", 654.984, 140.00], ["M9", 654.984, 148.00],
    ["M9", 695.016, 132.00], ["M9", 695.016, 140.00], ["M9", 695.016, 148.00],
]
sources.VSS = [
    ["M9", 24.480, 32.00], ["M9", 24.480, 40.00], ["M9", 24.480, 48.00],
    ["M9", 64.512, 32.00], ["M9", 64.512, 40.00], ["M9", 64.512, 48.00],
    ["M9", 104.544, 32.00], ["M9", 104.544, 40.00], ["M9", 104.544, 48.00],
    ["M9", 144.576, 32.00], ["M9", 144.576, 40.00], ["M9", 144.576, 48.00],
    ["M9", 184.608, 32.00], ["M9", 184.608, 40.00], ["M9", 184.608, 48.00],
    ["M9", 224.640, 32.00], ["M9", 224.640, 40.00], ["M9", 224.640, 48.00],
    ["M9", 264.672, 32.00], ["M9", 264.672, 40.00], ["M9", 264.672, 48.00],
    ["M9", 304.704, 32.00], ["M9", 304.704, 40.00], ["M9", 304.704, 48.00],
    ["M9", 344.736, 32.00], ["M9", 344.736, 40.00], ["M9", 344.736, 48.00],
    ["M9", 384.768, 32.00], ["M9", 384.768, 40.00], ["M9", 384.768, 48.00],
    ["M9", 424.800, 32.00], ["M9", 424.800, 40.00], ["M9", 424.800, 48.00],
    ["M9", 464.832, 32.00], ["M9", 464.832, 40.00], ["M9", 464.832, 48.00],
    ["M9", 504.864, 32.00], ["M9", 504.864, 40.00], ["M9", 504.864, 48.00],
    ["M9", 544.896, 32.00], ["M9", 544.896, 40.00], ["M9", 544.896, 48.00],
    ["M9", 584.928, 32.00], ["M9", 584.928, 40.00], ["M9", 584.928, 48.00],
    ["M9", 624.960, 32.00], ["M9", 624.960, 40.00], ["M9", 624.960, 48.00],
    ["M9", 664.992, 32.00], ["M9", 664.992, 40.00], ["M9", 664.992, 48.00],
    ["M9", 705.024, 32.00], ["M9", 705.024, 40.00], ["M9", 705.024, 48.00],
    ["M9", 24.480, 72.00], ["M9", 24.480, 80.00], ["M9", 24.480, 88.00],
    ["M9", 64.512, 72.00], ["M9", 64.512, 80.00], ["M9", 64.512, 88.00],
    ["M9", 104.544, 72.00], ["M9", 104.544, 80.00], ["M9", 104.544, 88.00],
    ["M9", 144.576, 72.00], ["M9", 144.576, 80.00], ["M9", 144.576, 88.00],
    ["M9", 184.608, 72.00], ["M9", 184.608, 80.00], ["M9", 184.608, 88.00],
    ["M9", 224.640, 72.00], ["M9", 224.640, 80.00], ["M9", 224.640, 88.00],
    ["M9", 264.672, 72.00], ["M9", 264.672, 80.00], ["M9", 264.672, 88.00],
    ["M9", 304.704, 72.00], ["M9", 304.704, 80.00], ["M9", 304.704, 88.00],
    ["M9", 344.736, 72.00], ["M9", 344.736, 80.00], ["M9", 344.736, 88.00],
    ["M9", 384.768, 72.00], ["M9", 384.768, 80.00], ["M9", 384.768, 88.00],
    ["M9", 424.800, 72.00], ["M9", 424.800, 80.00], ["M9", 424.800, 88.00],
    ["M9", 464.832, 72.00], ["M9", 464.832, 80.00], ["M9", 464.832, 88.00],
    ["M9", 504.864, 72.00], ["M9", 504.864, 80.00], ["M9", 504.864, 88.00],
    ["M9", 544.896, 72.00], ["M9", 544.896, 80.00], ["M9", 544.896, 88.00],
    ["M9", 584.928, 72.00], ["M9", 584.928, 80.00], ["M9", 584.928, 88.00],
    ["M9", 624.960, 72.00], ["M9", 624.960, 80.00], ["M9", 624.960, 88.00],
    ["M9", 664.992, 72.00], ["M9", 664.992, 80.00], ["M9", 664.992, 88.00],
    ["M9", 705.024, 72.00], ["M9", 705.024, 80.00], ["M9", 705.024, 88.00],
    ["M9", 24.480, 112.00], ["M9", 24.480, 120.00], ["M9", 24.480, 128.00],
    ["M9", 64.512, 112.00], ["M9", 64.512, 120.00], ["M9", 64.512, 128.00],
    ["M9", 104.544, 112.00], ["M9", 104.544, 120.00], ["M9", 104.544, 128.00],
    ["M9", 144.576, 112.00], ["M9", 144.576, 120.00], ["M9", 144.576, 128.00],
    ["M9", 184.608, 112.00], ["M9", 184.608, 120.00], ["M9", 184.608, 128.00],
    ["M9", 224.640, 112.00], ["M9", 224.640, 120.00], ["M9", 224.640, 128.00],
    ["M9", 264.672, 112.00], ["M9", 264.672, 120.00], ["M9", 264.672, 128.00],
    ["M9", 304.704, 112.00], ["M9", 304.704, 120.00], ["M9", 304.704, 128.00],
    ["M9", 344.736, 112.00], ["M9", 344.736, 120.00], ["M9", 344.736, 128.00],
    ["M9", 384.768, 112.00], ["M9", 384.768, 120.00], ["M9", 384.768, 128.00],
    ["M9", 424.800, 112.00], ["M9", 424.800, 120.00], ["M9", 424.800, 128.00],
    ["M9", 464.832, 112.00], ["M9", 464.832, 120.00], ["M9", 464.832, 128.00],
    ["M9", 504.864, 112.00], ["M9", 504.864, 120.00], ["M9", 504.864, 128.00],
    ["M9", 544.896, 112.00], ["M9", 544.896, 120.00], ["M9", 544.896, 128.00],
    ["M9", 584.928, 112.00], ["M9", 584.928, 120.00], ["M9", 584.928, 128.00],
    ["M9", 624.960, 112.00], ["M9", 624.960, 120.00], ["M9", 624.960, 128.00],
    ["M9", 664.992, 112.00], ["M9", 664.992, 120.00], ["M9", 664.992, 128.00],
    ["M9", 705.024, 112.00], ["M9", 705.024, 120.00], ["M9", 705.024, 128.00],
    ["M9", 24.480, 152.00], ["M9", 24.480, 160.00], ["M9", 24.480, 163.88],
    ["M9", 64.512, 152.00], ["M9", 64.512, 160.00], ["M9", 64.512, 163.88],
    ["M9", 104.544, 152.00], ["M9", 104.544, 160.00], ["M9", 104.544, 163.88],
    ["M9", 144.576, 152.00], ["M9", 144.576, 160.00], ["M9", 144.576, 163.88],
    ["M9", 184.608, 152.00], ["M9", 184.608, 160.00], ["M9", 184.608, 163.88],
    ["M9", 224.640, 152.00], ["M9", 224.640, 160.00], ["M9", 224.640, 163.88],
    ["M9", 264.672, 152.00], ["M9", 264.672, 160.00], ["M9", 264.672, 163.88],
    ["M9", 304.704, 152.00], ["M9", 304.704, 160.00], ["M9", 304.704, 163.88],
    ["M9", 344.736, 152.00], ["M9", 344.736, 160.00], ["M9", 344.736, 163.88],
    ["M9", 384.768, 152.00], ["M9", 384.768, 160.00], ["M9", 384.768, 163.88],
    ["M9", 424.800, 152.00], ["M9", 424.800, 160.00], ["M9", 424.800, 163.88],
    ["M9", 464.832, 152.00], ["M9", 464.832, 160.00], ["M9", 464.832, 163.88],
    ["M9", 504.864, 152.00], ["M9", 504.864, 160.00], ["M9", 504.864, 163.88],
    ["M9", 544.896, 152.00], ["M9", 544.896, 160.00], ["M9", 544.896, 163.88],
    ["M9", 584.928, 152.00], ["M9", 584.928, 160.00], ["M9", 584.928, 163.88],
    ["M9", 624.960, 152.00], ["M9", 624.960, 160.00], ["M9", 624.960, 163.88],
    ["M9", 664.992, 152.00], ["M9", 664.992, 160.00], ["M9", 664.992, 163.88],
    ["M9", 705.024, 152.00], ["M9", 705.024, 160.00], ["M9", 705.024, 163.88],
]

# Ports and modes that the specification leaves open, with the same drivers,
# loads and budgets, so that every port is timed in every mode.
[[timing.port]]
name = ["core_clk", "fab_clk", "core_rst_n", "scan_en"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["fab_rst_n"]
input_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["dec_*"]
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["fl_*", "ret_*"]
modes = ["shift"]
input_ns = [0.0, 0.685]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rpl_*"]
modes = ["shift"]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
