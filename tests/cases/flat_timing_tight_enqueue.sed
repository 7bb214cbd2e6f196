# The enqueue data budget cut from 750 ps to 300 ps, less than the top's wire from the decode
# register needs in any placement
s/^set_input_delay {\*}\$core -max 750 \$enqueue$/set_input_delay {*}$core -max 300 $enqueue/
