# The scan chains' lockup latches of the routed top in shift mode, on the flow's extraction of a
# stage: the worst setup at SS and hold at FF into each latch's D pin and out of its Q pin. It
# stops with an error where a latch is missing or has no timed path, for the records.

source flow/open.tcl
source flow/corners.tcl
load_scenes
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_hold"}]
read_db [file join $build $stage.odb]
set ::clock_tree_built 1
set ::sdc constraints/dtb_top.shift.sdc
set latches [get_cells -quiet scan_lockup_*]
if {![llength $latches]} {
    error "no lockup latch in $stage"
}
read_constraints
read_spef [file join $build $stage.spef]

foreach latch $latches {
    set name [get_full_name $latch]
    foreach {scene side check} {ss max setup ff min hold} {
        foreach {direction pins} [list into [get_pins $name/D] out [get_pins $name/Q]] {
            if {$direction eq "into"} {
                set paths [find_timing_paths -path_delay $side -scenes $scene -to $pins]
            } else {
                set paths [find_timing_paths -path_delay $side -scenes $scene -from $pins]
            }
            if {![llength $paths]} {
                error "lockup: $name has no timed $check path $direction it at [string toupper $scene]"
            }
            set path [lindex $paths 0]
            puts [format "lockup: %s %s %s at %s %.1f ps, %s to %s" $name $check $direction \
                [string toupper $scene] [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
