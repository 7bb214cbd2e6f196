# Hand-off SDC of one level and mode, written from sign-off's parasitics in sta

set level $::env(LEVEL)
set corners $::env(CORNERS)
set platform [file join $::env(FLOW_HOME) platforms asap7]
set views $::env(VIEWS)
if {$level eq "dtb_top"} {
    set partition_master dtb_thread
}
source flow/corners.tcl

# one scene a corner
suppress_msg 1212
define_corners {*}$corners
foreach corner $corners {
    foreach file [concat [corner_libraries $corner] [corner_views $corner] $sram_library] {
        read_liberty -corner $corner $file
    }
}
read_verilog $::env(NETLIST)
link_design $level
foreach corner $corners {
    read_spef -corner $corner [file join $::env(SIGNOFF_RUN) parasitics $corner.spef]
}

# The budgets count from the register nearest the mean clock arrival at every corner at once,
# which the helper finds only once the tree is marked as built.
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $::env(OUT)

# title line
set channel [open $::env(OUT)]
set text [read $channel]
close $channel
set channel [open $::env(OUT) w]
puts $channel "# $level, $::env(MODE) mode, after routing; the DTB hand-off notes give the reason of each exception"
puts -nonewline $channel $text
close $channel
