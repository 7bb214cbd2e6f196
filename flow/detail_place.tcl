# Design repair, setup repair and detailed placement

source flow/open.tcl
load_stage 3_3_stitch

# The chains add long scan wires and the new loads of scan_en; repair buffers them with the
# other high-fanout nets (rst_n, clock-gate enables, the top's broadcast) before legalizing.
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair with ideal clocks, aiming at the level's margin. It sizes and buffers but keeps the
# logic and its pins, so that the placed netlist proves against the RTL as synthesis left it.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_4_place 1
write_verilog [file join $build 3_4_place.v]
