# Synthesis of one level at the slow corner

set libraries {}
set boxes {}
set view ""
set sources {}
foreach word $argv {
    if {[regexp {^(top|out|sdc|lib|box|view)=(.*)$} $word -> key value]} {
        switch $key {
            lib { lappend libraries $value }
            box { lappend boxes $value }
            default { set $key $value }
        }
    } else {
        lappend sources $word
    }
}
file mkdir $out/reports

set_thread_count 4

# libraries
# Flops are held to DFFHQNx1-x3, whose scan twins SDFHx1-x3 (also QN only) replace them after the
# floorplan. DFFHQx4 has Q and no twin, and DFFL* and the latches have none. DFFASRHQNx1 stays
# usable for the reset synchronizer, the only register that the RTL resets asynchronously.
read_liberty -dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFL* DHL* DLL* SDF*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
} $libraries
if {$view ne "" && [file exists $view]} {
    read_liberty $view
}

# layout estimate
# SLVT counts a fifth larger than its twins, so it is taken only where a path needs it.
set kit $env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
read_lef [glob $kit/asap7sc7p5t_28_*_1x_220121a.lef] $kit/fakeregfile_64x64.lef
set_layout_estimate -figures {leak_price 0.2}

# registers
# Registers stay as the RTL has them, constant and equal ones too, so that the sign-off RTL check
# pairs every one, and none holds its complement.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
foreach box $boxes {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# synthesis margin
# The mapper spends every spare picosecond on area, and placement then loses about 200 ps
# of wire on the compare loop, which must keep 100 ps for the late change. So the core
# clock is mapped 250 ps tighter than its period; the sign-off SDC is unchanged.
set core_margin_ps 250
set core_clocks [get_clocks -quiet core_clk]
if {[llength $core_clocks]} {
    set_clock_uncertainty -setup [expr {40 + $core_margin_ps}] $core_clocks
}

# hardened blocks
# Until a block has its timing view, paths into and out of it are left untimed, since the tool
# would otherwise time them against a guessed share of the period.
if {$view eq "" || ![file exists $view]} {
    foreach box $boxes {
        set instances [get_cells -hierarchical -quiet -filter "ref_name == $box"]
        if {[llength $instances]} {
            set_false_path -from [get_pins -of_objects $instances -filter "direction == output"]
            set_false_path -to [get_pins -of_objects $instances -filter "direction == input"]
        }
    }
}

# clock gates
# A gate whose enable is tied high would be dropped, so every instantiated one is held.
set gates [get_cells -hierarchical -quiet -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages

# reports
report_results > $out/reports/results.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_checks -path_count 500 -format end > $out/reports/endpoints.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_cell_usage > $out/reports/cell_usage.txt
report_check_types > $out/reports/limits.txt
report_self_check > $out/reports/self_check.txt

# cells by kind and threshold flavour
set count [dict create total 0 flops 0 async_flops 0 clock_gates 0 macros 0 buffers 0 inverters 0 ties 0 rvt 0 lvt 0 slvt 0]
set area [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set kind cells
    dict incr count total
    switch -glob $master {
        DFFASR* { dict incr count flops; dict incr count async_flops }
        DFF* - SDF* { dict incr count flops }
        ICG* { dict incr count clock_gates }
        BUF* { dict incr count buffers }
        INV* { dict incr count inverters }
        TIE* { dict incr count ties }
        fakeregfile* - dtb_* { dict incr count macros; set kind macros }
    }
    switch -glob $master {
        *_ASAP7_75t_R { dict incr count rvt }
        *_ASAP7_75t_L { dict incr count lvt }
        *_ASAP7_75t_SL { dict incr count slvt }
    }
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
    }
}
set total [dict get $count total]
set own [expr {$total - [dict get $count macros]}]
set report [open $out/reports/cells.txt w]
dict for {kind number} $count {
    puts $report [format "%-16s %10d" $kind $number]
}
puts $report [format "%-16s %10d" logic [expr {$own - [dict get $count buffers] - [dict get $count ties]}]]
puts $report [format "%-16s %10.1f" cell_area_um2 [dict get $area cells]]
puts $report [format "%-16s %10.1f" macro_area_um2 [dict get $area macros]]
puts $report [format "%-16s %10.2f" slvt_pct [expr {$own ? 100.0 * [dict get $count slvt] / $own : 0.0}]]
close $report

write_netlist $out/$top.v
