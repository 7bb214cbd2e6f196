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

# spare clusters
# Cells, area and placed extent of each cluster, and the routing use of the gcells under it on the
# lower layers against that of the whole level.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set tech [[ord::get_db] getTech]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

proc gcell_use {grid layers columns rows} {
    set used 0
    set capacity 0
    foreach layer $layers {
        foreach column $columns {
            foreach row $rows {
                set used [expr {$used + [$grid getUsage $layer $column $row]}]
                set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
            }
        }
    }
    return [expr {$capacity ? 100.0 * $used / $capacity : 0.0}]
}

proc grid_range {lines low high} {
    set range {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set start [lindex $lines $index]
        set end [expr {$index + 1 < [llength $lines] ? [lindex $lines [expr {$index + 1}]] : $start + ([lindex $lines 1] - [lindex $lines 0])}]
        if {$end > $low && $start < $high} {
            lappend range $index
        }
    }
    return $range
}

set layers [lmap name {M2 M3 M4} {$tech findLayer $name}]
set all_columns [grid_range $grid_x -1 [lindex $grid_x end]]
set all_rows [grid_range $grid_y -1 [lindex $grid_y end]]
set level_use [gcell_use $grid $layers $all_columns $all_rows]
set spare_file [open $report.spares.txt w]
dict for {cluster spec} $spare_clusters {
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match "spare_${cluster}_*" [$inst getName]]} {
            lappend cells $inst
        }
    }
    if {![llength $cells]} {
        error "no spare cells of cluster $cluster"
    }
    set area 0
    set x1 {}
    foreach inst $cells {
        set box [$inst getBBox]
        incr area [expr {[$box dx] * [$box dy]}]
        if {$x1 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        }
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    set use [gcell_use $grid $layers [grid_range $grid_x $x1 $x2] [grid_range $grid_y $y1 $y2]]
    set line [format "spares: %s %d cells, %.2f um2, placed in %.2f x %.2f um at (%.2f, %.2f), M2-M4 use %.1f%% against %.1f%% for the level" \
        $cluster [llength $cells] [expr {$area / double($dbu * $dbu)}] [expr {($x2 - $x1) / double($dbu)}] \
        [expr {($y2 - $y1) / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $use $level_use]
    puts $line
    puts $spare_file $line
}
close $spare_file
