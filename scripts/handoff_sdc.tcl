# Hand-off SDC of one level and mode, written from sign-off's parasitics in openroad

set level $::env(LEVEL)
set corner $::env(CORNER)
set platform [file join $::env(FLOW_HOME) platforms asap7]
set views $::env(VIEWS)
if {$level eq "dtb_top"} {
    set partition_master dtb_thread
}
source flow/corners.tcl

# The layout is read from its DEF, so that at_mean_arrival finds the SRAMs and partitions
# as macros and leaves them out of the mean, as sign-off does.
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
read_lef [file join $platform lef fakeregfile_64x64.lef]
if {[info exists partition_master]} {
    read_lef [file join $views $partition_master.lef]
}
suppress_message STA 1212
foreach file [concat [corner_libraries $corner] [corner_views $corner] $sram_library] {
    read_liberty $file
}
read_def $::env(DEF)

# The layout's flat names hold the default divider, so the SPEF is read with its own.
set spef [file join $::env(SIGNOFF_RUN) parasitics $corner.spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# The budgets count from the register nearest this corner's mean clock arrival, which
# at_mean_arrival finds only once the tree is marked as built.
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $::env(OUT)

# title line
set channel [open $::env(OUT)]
set text [read $channel]
close $channel
set channel [open $::env(OUT) w]
puts $channel "# $level, $::env(MODE) mode, after routing, with the reference registers of the SS corner; the DTB hand-off notes give the reason of each exception"
puts -nonewline $channel $text
close $channel

# Sign-off's constraints by port group and clock, which the hand-off SDC must reproduce, timed as
# sign-off times them
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
source scripts/timing_groups.tcl
