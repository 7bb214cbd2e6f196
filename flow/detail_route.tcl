# Detailed route of the signal nets on the level's layers, then timing on extracted wires

source flow/open.tcl
source flow/corners.tcl
load_scenes
read_db [file join $build 5_1_grt.odb]
set ::clock_tree_built 1
read_constraints 1
set_layout_rules

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $build reports 5_route.drc.rpt] -verbose 1
if {[check_antennas -report_file [file join $build reports 5_route.antennas.txt]]} {
    error "antenna violations after detailed route; see reports/5_route.antennas.txt"
}
save_stage 5_route 1

# The extraction goes to the timer through a SPEF, after the database is written: extraction
# drops the router's patches.
set spef [file join $build 5_route.spef]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $spef
read_spef $spef
report_corners 5_route
