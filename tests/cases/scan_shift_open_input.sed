# One scan flop has its SI pin tied low in place of the previous flop's output, so its chain is
# cut there. Applied to the partition netlist: sed -f THIS_FILE build/dtb_thread/3_4_place.v
/u_replay_seq\.request\$_SDFF/,/;/s/\.SI([^)]*)/.SI(1'b0)/
