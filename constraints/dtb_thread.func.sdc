# dtb_thread, functional mode

# clock
create_clock -name core_clk -period 1250 [get_ports core_clk]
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

# Scan shift is timed in its own mode, so scan_en is held low here. The flow
# sets ::scan_enable_free before it reads this file, to leave scan_en free and
# let the shift paths get hold repair at the functional period.
if {![info exists ::scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Skew between the levels
# The top clocks every register that exchanges data with the partition at most
# level_skew after the mean of the partition's registers, and at most
# level_skew_early before it. Flat timing measures both in every placement at
# both corners. The top's flow builds its tree to twice level_skew and holds its
# paths into the partition to each input budget less level_skew.
set level_skew 15
set level_skew_early 40

# Minimum input delays are zero. A top register that launches into the
# partition may be clocked up to level_skew_early before the partition's
# registers, and its clock-to-output time and wire to the pin cover that, which
# flat timing checks against these minima in every placement.

# reset, from the top's pipeline register next to the pin
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# enqueue, north edge
set enqueue [get_ports {enq_valid enq_mask* enq_tag* enq_uop*}]
set_input_delay {*}$core -max 850 $enqueue
set_input_delay {*}$core -min 0 $enqueue

# occupancy, north edge
# Minimum output delays. A top register that takes an output may be clocked up
# to level_skew after the partition's registers, so an output holds its value
# that long past the edge. The occupancy and event outputs go straight into a
# top register, whose own hold time and uncertainty (10 ps) the partition
# covers too. The requests and the stage outputs pass the arbiter's or the
# return mux's gates first, which cover it.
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

# Scan ports carry no functional data. Their budgets here serve the flow, which
# leaves scan_en free and repairs the shift paths at the functional period;
# sign-off holds scan_en low in this mode and times the scan ports in shift.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 650 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 650 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
