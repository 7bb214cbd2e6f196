# dtb_thread, scan shift mode

# clock, shifted by the tester at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM comes with a typical view only, so it is derated by 10% each way
# to stand in for the slow and fast views it lacks.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Functional ports keep their functional budgets against the shift clock, so
# that every port stays timed, hold included. The skew between the levels is
# bounded as in functional mode, at most level_skew with the top's register
# after the partition's.
set level_skew 15

# reset, from the top's pipeline register next to the pin
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# enqueue, north edge
set enqueue [get_ports {enq_valid enq_mask* enq_tag* enq_uop*}]
set_input_delay {*}$core -max 850 $enqueue
set_input_delay {*}$core -min 0 $enqueue

# occupancy, north edge
# A top register that takes an output may be clocked up to level_skew after
# the partition's registers, so outputs hold their value past the edge.
set_output_delay {*}$core -max 800 [get_ports occ_rows*]
set_output_delay {*}$core -min [expr {-($level_skew + 10)}] [get_ports occ_rows*]

# flush and retirement, south edge
set flush [get_ports {fl_valid fl_replay fl_tag* fl_slot* ret_valid}]
set_input_delay {*}$core -max 850 $flush
set_input_delay {*}$core -min 0 $flush

# flush and retirement events, to the counters at the east end
set events [get_ports {fl_nomatch ret_empty}]
set_output_delay {*}$core -max 800 $events
set_output_delay {*}$core -min [expr {-($level_skew + 10)}] $events

# replay requests and grant, south edge
set requests [get_ports {rpl_req rpl_more rpl_first_new rpl_empty}]
set_output_delay {*}$core -max 850 $requests
set_output_delay {*}$core -min [expr {-$level_skew}] $requests
set_input_delay {*}$core -max 550 [get_ports rpl_gnt]
set_input_delay {*}$core -min 0 [get_ports rpl_gnt]

# replay stage register, through the return chain to the south register
set stage [get_ports {rpl_first rpl_last rpl_mask* rpl_tag* rpl_slot* rpl_uop*}]
set_output_delay {*}$core -max 950 $stage
set_output_delay {*}$core -min [expr {-$level_skew}] $stage

# scan enable and chains, from the top's scan ports at the east end up to 650 um away
# scan_en is left free in this mode, so that its tree to every scan flop and clock gate is timed
# as data against the shift clock, setup and hold.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 3000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 3000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
