# Thread partition with the late change, signed off on the changed database with the limits
# and budgets of the frozen one. make eco builds every file that it reads under build/eco.
include = "signoff/dtb_thread.limits.toml"
design = "build/eco/designs/dtb_thread.json"

[files]
synth = "build/eco/dtb_thread/synth/dtb_thread.v"
def = "build/eco/dtb_thread/6_final.def"
gds = "build/eco/dtb_thread/6_final.gds"

# The change is made in metal on the partition's spare cells, so every base layer stays as frozen
# (the same cells in the same places, fill included), with the outline, the pins and the clock
# tree.
[frozen]
start = "build/dtb_thread/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/dtb_thread.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtb_thread.shift.sdc"]

# SRAM, typical view only
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["sim/fakeregfile_64x64.sv"]

# The partition at its own pins, with resets of one cycle that the top never makes
[[extra_bench]]
top = "dtb_thread_tb"
files = ["build/eco/src/tb/dtb_thread_tb.sv"]
plusargs = ["+test=reset_pulse"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains by location after global placement; the RTL ties scan_out low"

# Power comes from the top bench's workload run, and the partition is fed over
# its own supply pins on M6, so it needs no source points.
[power]
workload = "test=workload"

# Port budgets of the partition, against the mean clock arrival. Each is the
# share of the core cycle (1.25 ns less 40 ps of setup uncertainty) left to
# the top's wires and logic in the worst of the eight placements.
[[timing.port]]
name = ["core_clk"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan_en is held low in the functional mode and timed as data in shift
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["enq_valid", "enq_mask", "enq_tag", "enq_uop"]
input_ns = [0.0, 0.850]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["occ_rows"]
output_ns = [-0.025, 0.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["fl_valid", "fl_replay", "fl_tag", "fl_slot", "ret_valid"]
input_ns = [0.0, 0.850]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["fl_nomatch", "ret_empty"]
output_ns = [-0.025, 0.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rpl_req", "rpl_more", "rpl_first_new", "rpl_empty"]
output_ns = [-0.015, 0.850]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rpl_gnt"]
input_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rpl_first", "rpl_last", "rpl_mask", "rpl_tag", "rpl_slot", "rpl_uop"]
output_ns = [-0.015, 0.950]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in", "scan_out", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
