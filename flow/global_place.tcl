# Global placement, timing-driven, with the scan flops in and the chains not yet stitched

source flow/open.tcl
load_stage 3_1_scan

# Synthesis keeps the nets that the late change gates by name. The placer's and later repairs
# would otherwise remove them with the inverter pairs around them, so they are left untouched.
if {[info exists late_change_nets]} {
    foreach name $late_change_nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "the netlist has no net $name for the late change"
        }
        $net setDoNotTouch 1
    }
}

global_placement -timing_driven -routability_driven -density $place_density

save_stage 3_2_gpl 1

# first look at timing and wires
estimate_parasitics -placement
report_worst_slack -max > $build/reports/3_2_gpl_slack.txt
report_tns >> $build/reports/3_2_gpl_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/3_2_gpl_paths.txt
