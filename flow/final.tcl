# Fill, supply connections, and the final database, DEF and netlist

source flow/open.tcl
read_db [file join $build $routed_stage.odb]

filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

save_stage 6_final 1
write_verilog -remove_cells $fill_cells [file join $build 6_final.v]
