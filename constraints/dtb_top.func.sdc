# dtb_top, functional mode

# clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs sit inside the partitions and have a typical view only. A session
# that loads that view (a flat one, for example) derates them by 10% each way
# to stand in for the slow and fast views they lack.
if {[llength [get_lib_cells -quiet */fakeregfile_64x64]]} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
}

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
set fab [at_mean_arrival fab_clk]

# core_clk: decode link and stall, north edge
set decode [get_ports {dec_valid dec_thread* dec_mask* dec_tag* dec_uop*}]
set_input_delay {*}$core -max 625 $decode
set_input_delay {*}$core -min 0 $decode
set_output_delay {*}$core -max 500 [get_ports {dec_ready dec_stall*}]
set_output_delay {*}$core -min 0 [get_ports {dec_ready dec_stall*}]

# core_clk: flush and retirement, west edge
set flush [get_ports {fl_valid* fl_replay* fl_tag* fl_slot* ret_valid ret_thread*}]
set_input_delay {*}$core -max 685 $flush
set_input_delay {*}$core -min 0 $flush

# core_clk: replay, south edge
set_output_delay {*}$core -max 560 [get_ports rpl_*]
set_output_delay {*}$core -min 0 [get_ports rpl_*]

# core_clk: scan, east edge. The ports carry no functional data. Their
# budgets here serve the flow, which leaves scan_en free and repairs the shift
# paths at the functional period; sign-off holds scan_en low in this mode and
# times the scan ports in shift. Chain 32 starts at the fab_clk flops, so its
# input is timed on fab_clk below.
set scan_inputs [list scan_en]
for {set chain 0} {$chain < 34} {incr chain} {
    if {$chain != 32} {
        lappend scan_inputs "scan_in\[$chain\]"
    }
}
set scan_inputs [get_ports $scan_inputs]
set_input_delay {*}$core -max 250 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 250 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# fab_clk: AHB-Lite, east edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fab -max 1200 $ahb_inputs
set_input_delay {*}$fab -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fab -max 1200 $ahb_outputs
set_output_delay {*}$fab -min 0 $ahb_outputs

# fab_clk: fabric reset. fab_rst_n is the AHB-Lite HRESETn, released
# synchronously to fab_clk like the other AHB-Lite inputs, so it takes their
# budget.
set_input_delay {*}$fab -max 1200 [get_ports fab_rst_n]
set_input_delay {*}$fab -min 0 [get_ports fab_rst_n]

# fab_clk: scan, the input of chain 32
set_input_delay {*}$fab -max 250 [get_ports {scan_in[32]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[32]}]

# core_rst_n asserts asynchronously and is released through the reset
# synchronizer, so only its wire needs a bound. One core period keeps the
# assertion within a cycle at both synchronizer flops.
set_max_delay -ignore_clock_latency 1250 -from [get_ports core_rst_n]
# Removal is not checked, because the release is taken again by the two
# synchronizer flops on their own clock.
set_false_path -hold -from [get_ports core_rst_n]

# The clocks are asynchronous. Every crossing is a handshake flag into a
# two-flop synchronizer, or data held in its own domain until its flag has
# passed such a synchronizer, which takes at least two periods of the clock
# that samples it. A bound of one core period, the shorter one, on every
# crossing keeps the held data settled before it is sampled.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Hold has no meaning between unrelated clocks, and the synchronizers absorb
# any early change.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
