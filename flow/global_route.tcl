# Global route, then setup and hold repair on the routes' wires

source flow/open.tcl
source flow/corners.tcl
load_scenes
read_db [file join $build 4_cts.odb]
set ::clock_tree_built 1
read_constraints 1
set_layout_rules

dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion [file join $build reports 5_1_grt.congestion.rpt]
global_route -congestion_report_file $congestion -verbose

estimate_parasitics -global_routing
report_corners 5_1_grt_before_repair

# Cells that the repair adds or moves are routed again in the same session. Where the repair
# is for setup alone, every net is routed again after it instead: routing only the changed nets
# left 30 tracks of overflow where the first route had 5, since the nets around them kept their
# routes.
if {$hold_repair eq "placed"} {
    global_route -start_incremental
    repair_timing -setup -hold -skip_pin_swap -setup_margin $setup_margin -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion
} else {
    repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
    detailed_placement
    global_route -congestion_report_file $congestion -verbose
}
check_placement -verbose

estimate_parasitics -global_routing
report_corners 5_1_grt
report_design_area

# The kit's technology LEF has no antenna rules, so this is expected to find nothing.
if {[check_antennas -report_file [file join $build reports 5_1_grt.antennas.txt]]} {
    error "antenna violations after global route; see reports/5_1_grt.antennas.txt"
}

save_stage 5_1_grt 1
