# Trace buffer top, signed off after the partition
include = ["signoff/dtb_top.limits.toml", "signoff/dtb_top.feeds.toml"]
design = "designs/dtb_top.json"

# Partition views by corner. Until the flow writes all three, an early run
# points the missing ones at the slow view (-D thread_typical=... and so on).
[vars]
thread_slow = "build/dtb_thread/views/dtb_thread_ss.lib"
thread_typical = "build/dtb_thread/views/dtb_thread_tt.lib"
thread_fast = "build/dtb_thread/views/dtb_thread_ff.lib"

[files]
synth = "build/dtb_top/synth/dtb_top.v"
def = "build/dtb_top/6_final.def"
gds = "build/dtb_top/6_final.gds"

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
lef = "build/dtb_thread/views/dtb_thread.lef"
gds = "build/dtb_thread/6_final.gds"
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
# strap under its pad, given as three points along the pad. The points are
# included from signoff/dtb_top.feeds.toml, which make feed-points writes from
# the top's layout. First estimate, until the core's pad grid is known.
[power]
workload = "test=workload"

# Ports and modes that the specification leaves open, with the same drivers,
# loads and budgets, so that every port is timed in every mode.
[[timing.port]]
name = ["core_clk", "fab_clk", "core_rst_n"]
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
