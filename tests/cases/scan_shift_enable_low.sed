# One scan flop has its SE pin tied low, so its chain takes functional data there instead of the
# shifted bit. Applied to the partition netlist: sed -f THIS_FILE build/dtb_thread/3_4_place.v
/u_row_state\.last_freed_valid\$_SDFF/,/;/s/\.SE([^)]*)/.SE(1'b0)/
