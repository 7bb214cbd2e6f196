# Worst slack and failing endpoints by port group and clock, setup and hold, with the endpoints
# that have no check, as lines of the file named by TIMING_GROUPS; sourced by a timing session

set groups_file [open $::env(TIMING_GROUPS) w]

# A path's clock is the launching one, or for an output the capturing one, which its budget names.
proc report_group {name side paths} {
    global groups_file
    set worst {}
    set failing {}
    foreach path $paths {
        if {[string match in:* $name]} {
            set clock [get_property $path startpoint_clock]
        } else {
            set clock [get_property $path endpoint_clock]
        }
        set clock [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
        }
        dict incr failing $clock [expr {$slack < 0}]
    }
    dict for {clock slack} $worst {
        puts $groups_file [format "group %s %s %s %.3f %d" $name $clock $side $slack [dict get $failing $clock]]
    }
}

# ports by bus
set groups {}
foreach port [all_inputs -no_clocks] {
    dict lappend groups in:[regsub {\[\d+\]$} [get_full_name $port] {}] $port
}
foreach port [all_outputs] {
    dict lappend groups out:[regsub {\[\d+\]$} [get_full_name $port] {}] $port
}

foreach side {max min} {
    dict for {name ports} $groups {
        set direction [expr {[string match in:* $name] ? "-from" : "-to"}]
        report_group $name $side [find_timing_paths $direction $ports -path_delay $side \
            -group_path_count 1000000 -endpoint_path_count 1]
    }

    # every path from one clock to another, ports included
    foreach launch [all_clocks] {
        foreach capture [all_clocks] {
            report_group clock:[get_name $launch] $side [find_timing_paths -from $launch -to $capture \
                -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
        }
    }
}

with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
        lappend unconstrained $pin
    }
}
puts $groups_file "unconstrained [llength $unconstrained] [join [lsort $unconstrained]]"
close $groups_file
