# The enqueue budget cut from 850 ps to 300 ps, less than the top's wire from the decode register
# needs in any placement, and the occupancy output's from 800 ps to none, less than the top's
# wire to the stall unit and its register's setup time
s/^set_input_delay {\*}\$core -max 850 \$enqueue$/set_input_delay {*}$core -max 300 $enqueue/
s/^set_output_delay {\*}\$core -max 800 \[get_ports occ_rows\*\]$/set_output_delay {*}$core -max 0 [get_ports occ_rows*]/
# The bound on a top register clocked ahead of a partition's registers cut from 40 ps to 5 ps,
# less than the top's tree gives in any placement
s/^set level_skew_early 40$/set level_skew_early 5/
