# Placed timing at the slow corner, congestion and area

source flow/open.tcl
load_stage 3_4_place

set report [file join $build reports 3_4_place]
estimate_parasitics -placement

report_design_area > $report.area.txt
report_cell_usage >> $report.area.txt

foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach path [find_timing_paths -path_delay max -path_group $name -group_path_count 1] {
        puts [format "timing: %s worst setup slack %.1f ps at %s" $name [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
# The flush compare keeps 100 ps for the late change, which adds one tag to it.
set compare_flops [get_cells -quiet {fl_tag_q* fl_slot_q* fl_valid_q* fl_replay_q*}]
if {[llength $compare_flops]} {
    set path [lindex [find_timing_paths -path_delay max -from $compare_flops -group_path_count 1] 0]
    puts [format "timing: flush compare worst setup slack %.1f ps at %s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}

report_worst_slack -max > $report.timing.txt
report_tns >> $report.timing.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap input fanout} >> $report.timing.txt
report_checks -path_delay min -group_path_count 3 >> $report.timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.timing.txt

# congestion from a global route, which is not kept
global_route -allow_congestion -congestion_report_file $report.congestion.rpt -verbose
