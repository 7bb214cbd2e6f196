# Flush compare of a routed partition on a given extraction: worst setup at SS and hold at FF

source flow/open.tcl
source flow/corners.tcl
load_scenes
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_constraints
read_spef $::env(SPEF)

# The compare starts at the flush register and the retiring row's tag, and ends at registers.
set starts [get_cells {fl_tag_q* fl_slot_q* fl_valid_q* fl_replay_q* u_row_state.head_tag*}]
set ends [all_registers -data_pins]
foreach {scene side label} {ss max setup ff min hold} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $scene -from $starts -to $ends -sort_by_slack] 0]
    if {$path eq ""} {
        error "no compare path at $scene"
    }
    puts [format "compare: %s %s %.1f ps, %s to %s" $scene $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
