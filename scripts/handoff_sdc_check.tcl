# Worst setup and hold slack of one hand-off SDC at one corner, from the hand-off views alone, in
# sta, and by port group and clock where TIMING_GROUPS names a file for them

set level $::env(LEVEL)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set platform [file join $::env(FLOW_HOME) platforms asap7]
set views [file join $handoff lib]
if {$level eq "dtb_top"} {
    set partition_master dtb_thread
}
source flow/corners.tcl

suppress_msg 1212
foreach file [concat [corner_libraries $corner] [corner_views $corner] $sram_library] {
    read_liberty $file
}
read_verilog [file join $handoff netlist $level.v]
link_design $level
read_sdc [file join $handoff sdc $level.$::env(MODE).sdc]
read_spef [file join $handoff spef $level.spef]

# on-chip variation with recovery, removal and clock gating checks, as in sign-off
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

foreach side {max min} {
    puts [format "handoff-sdc: worst %s %.6f" $side [expr {[sta::worst_slack_cmd $side] * 1e9}]]
}
if {[info exists ::env(TIMING_GROUPS)]} {
    source scripts/timing_groups.tcl
}
