# The register behind ret_empty loses its clock, so rst_n never reaches it and the output stays
# unknown. Applied to the partition netlist: sed -f THIS_FILE build/dtb_thread/3_4_place.v
/u_row_state\.ret_empty\$_SDFF/,/;/s/\.CLK([^)]*)/.CLK(1'b0)/
