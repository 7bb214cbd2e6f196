# dtb_top, scan shift mode

# clocks, both from the tester at 100 MHz and in phase
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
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

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fab [at_mean_arrival fab_clk]

# Functional ports keep their functional budgets against the shift clocks, so
# that every port stays timed, hold included.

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

# core_clk: scan enable and chains, east edge
# scan_en is left free in this mode, so that its tree to every scan flop and clock gate is timed
# as data against the shift clock, setup and hold. Chain 32 starts at the fab_clk flops and ends
# at core_clk flops, so its input is timed on fab_clk below. Every other chain end is on core_clk.
set_input_delay {*}$core -max 2500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set core_scan_inputs {}
for {set chain 0} {$chain < 34} {incr chain} {
    if {$chain != 32} {
        lappend core_scan_inputs "scan_in\[$chain\]"
    }
}
set_input_delay {*}$core -max 2500 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 2500 [get_ports scan_out*]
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
set_input_delay {*}$fab -max 2500 [get_ports {scan_in[32]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[32]}]

# core_rst_n asserts asynchronously and is released through the reset
# synchronizer, so only its wire needs a bound. The functional bound of one
# core period is kept.
set_max_delay -ignore_clock_latency 1250 -from [get_ports core_rst_n]
# Removal is not checked, because the release is taken again by the two
# synchronizer flops on their own clock.
set_false_path -hold -from [get_ports core_rst_n]

# Both clocks come from the tester in phase, so they are related here and every path between
# them is timed, hold included. The chain link from fab_clk to core_clk passes the lockup latch
# scan_lockup_0, which holds it for half a shift period.
# The functional crossings end at the D pins of the receiving registers and keep their functional
# bound. Their hold is not checked: the D pins take data only in a capture cycle, and capture
# pulses core_clk and fab_clk in separate cycles, as for any two asynchronous clocks, so no
# crossing is launched and captured by the same edge. The scan links end at SI pins and stay timed
# both ways.
foreach clock {core_clk fab_clk} {
    set functional_ends($clock) {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend functional_ends($clock) $pin
        }
    }
}
set_max_delay -ignore_clock_latency 1250 -from [get_clocks core_clk] -to $functional_ends(fab_clk)
set_max_delay -ignore_clock_latency 1250 -from [get_clocks fab_clk] -to $functional_ends(core_clk)
set_false_path -hold -from [get_clocks core_clk] -to $functional_ends(fab_clk)
set_false_path -hold -from [get_clocks fab_clk] -to $functional_ends(core_clk)
