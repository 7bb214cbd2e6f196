# Flat timing of dtb_top with its eight routed partitions, one mode and corner a session, in sta

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set platform [file join $::env(FLOW_HOME) platforms asap7]
set partition_master dtb_thread
set partition_count 8
set clock_port core_clk
file mkdir $out
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

set mode_corner "$mode $corner"
proc say {text} {
    puts "flat: $::mode_corner $text"
}

# time in ps from the timer's seconds
proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# libraries of the corner, as the flow loads them
source flow/corners.tcl
suppress_msg 1212
foreach file [concat [corner_libraries $corner] $sram_library] {
    read_liberty $file
}

# Port budgets of the partition
# Its SDC is read on its own netlist in a session of its own, before the clock tree is counted,
# and written back, so that every port gets plain input or output delay lines.
if {$::env(STEP) eq "budgets"} {
    read_verilog $::env(PARTITION_NETLIST)
    link_design $partition_master
    read_sdc $::env(PARTITION_SDC)
    write_sdc -no_timestamp $::env(BUDGETS)
    exit
}

# {port {direction in|out max ps min ps}}
proc read_budgets {file} {
    set budgets {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_(input|output)_delay ([-\d.]+) .*-(min|max) .*\[get_ports \{(.+)\}\]$} $line \
                -> direction value side port]} {
            dict set budgets $port direction [expr {$direction eq "input" ? "in" : "out"}]
            dict set budgets $port $side $value
        }
    }
    close $channel
    return $budgets
}

# {setup ps hold ps} of a clock
proc read_uncertainty {file clock} {
    set channel [open $file]
    set found {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_clock_uncertainty -(setup|hold) ([-\d.]+) (.*)$} $line -> side value clocks]
                && [regexp "\\m$clock\\M" $clocks]} {
            dict set found $side $value
        }
    }
    close $channel
    foreach side {setup hold} {
        if {![dict exists $found $side]} {
            error "$file sets no $side uncertainty on $clock"
        }
    }
    return $found
}

set budgets [read_budgets $::env(BUDGETS)]
if {![dict size $budgets]} {
    error "$::env(PARTITION_SDC) gives no port budgets"
}

# flat netlist
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design dtb_top

set partitions {}
foreach cell [get_cells -filter "ref_name == $partition_master" *] {
    lappend partitions [get_full_name $cell]
}
set partitions [lsort -dictionary $partitions]
set expected {}
for {set index 0} {$index < $partition_count} {incr index} {
    lappend expected u_thread_$index
}
if {$partitions ne $expected} {
    fail "the top holds the partitions {$partitions}, not {$expected}"
}

# Tap cells have no timing view and stay black boxes. Any other cell without one would leave a
# hole in the paths.
set missing {}
foreach cell [get_cells -hierarchical *] {
    if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} {
        dict incr missing [get_property $cell ref_name]
    }
}
dict for {master count} $missing {
    if {[string match TAPCELL_* $master]} {
        say "left out $count $master cells, which have no timing"
    } else {
        fail "$count instances of $master have no timing model"
    }
}

# parasitics, the partition's once for each placement
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(PARTITION_SPEF)
}

# Every net with a load must have its wires. Spare cells and unused outputs drive no load and
# are only counted.
set annotation [file join $out annotation.txt]
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set channel [open $annotation w]
puts $channel $text
close $channel
set section ""
set unloaded 0
set unannotated {}
set partial {}
foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partially]} {
        set section [expr {$partially eq "" ? "none" : "partial"}]
        continue
    }
    if {![regexp {^( +)(\S.*)$} $line -> indent name] || [string length $indent] != 1} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "report_parasitic_annotation names $name, which is no pin"
    }
    if {$section eq "partial"} {
        lappend partial $name
        continue
    }
    set net [$pin net]
    set loads 0
    if {$net ne "NULL"} {
        foreach other [sta::net_connected_pins $net] {
            if {[$other is_load]} {
                incr loads
            }
        }
    }
    if {$loads} {
        lappend unannotated $name
    } else {
        incr unloaded
    }
}
say "parasitics: [llength $unannotated] loaded nets without wires, [llength $partial] with part of their wires, $unloaded unloaded drivers without wires"
if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded nets have no parasitics, such as [lrange $unannotated 0 4] (see $annotation)"
}
if {[llength $partial]} {
    fail "[llength $partial] nets have only part of their parasitics: $partial (see $annotation)"
}

# constraints of the top in this mode, after the clock tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set flat_sdc [file join $out constraints.sdc]
write_sdc -no_timestamp $flat_sdc

# worst setup and hold
# A list of found paths lasts only until the next search, so each is read out at once.
foreach {side check} {max setup min hold} {
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
        fail "no $check paths"
        continue
    }
    set slack [get_property $worst slack]
    set ends "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
    set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
    say [format "worst %s slack %.1f ps, %s, %d failing ends" $check $slack $ends $failing]
    if {$slack < 0} {
        fail [format "%s %s slack %.1f ps" $mode_corner $check $slack]
    }
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} > [file join $out $check.rpt]
}

# Scan enable tree
# In shift mode scan_en is free and timed as data into every scan flop and clock gate of both
# levels.
if {$mode eq "shift"} {
    set scan_enable [get_ports scan_en]
    set ends [get_fanout -flat -endpoints_only -from $scan_enable]
    set buffers 0
    foreach cell [get_fanout -flat -only_cells -from $scan_enable] {
        if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
            incr buffers
        }
    }
    set latest 0.0
    foreach end $ends {
        set path [sta::vertex_worst_arrival_path [lindex [$end vertices] 0] max]
        if {$path ne "NULL"} {
            set latest [expr {max($latest, [ps [$path arrival]])}]
        }
    }
    say [format "scan_en tree: %d loads, %d buffers and inverters, latest arrival %.1f ps" \
        [llength $ends] $buffers $latest]
    foreach {side check} {max setup min hold} {
        set worst [lindex [find_timing_paths -from $scan_enable -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
        if {$worst eq ""} {
            fail "no $check path from scan_en"
            continue
        }
        say [format "scan_en %s slack %.1f ps at %s" $check [get_property $worst slack] \
            [get_full_name [get_property $worst endpoint]]]
    }
}

# Paths across a partition boundary, through its data pins
set boundary {}
foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
        if {[$pin port_name] eq $clock_port} {
            continue
        }
        lappend boundary $pin
    }
}
foreach {side check} {max setup min hold} {
    set report [file join $out crossing_$check.rpt]
    report_checks -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded > $report
    set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $paths 0 2] {
        say [format "crossing %s slack %.1f ps, %s to %s" $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# Port budgets against the flat paths, in the functional mode only
if {$mode ne "func"} {
    say "port budgets are judged in the functional mode"
} else {
    sta::find_requireds
    set period [get_property [get_clocks $clock_port] period]
    set top_uncertainty [read_uncertainty $flat_sdc $clock_port]

    # The budgets count from the mean rising clock arrival at each partition's registers, as the
    # partition's SDC does; SRAMs and clock gates are no such registers.
    foreach instance $partitions {
        set arrival_sum($instance) 0.0
        set register_count($instance) 0
    }
    set top_sum 0.0
    set top_count 0
    foreach pin [all_registers -rise_clock $clock_port -edge_triggered -clock_pins] {
        if {![string match *_ASAP7_75t_* [get_property [$pin instance] ref_name]]} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$early eq "NULL" || $late eq "NULL"} {
            fail "no clock reaches [get_full_name $pin]"
            continue
        }
        set arrival [expr {([ps [$early arrival]] + [ps [$late arrival]]) / 2}]
        if {[regexp {^(u_thread_\d+)/} [get_full_name $pin] -> instance] && [info exists arrival_sum($instance)]} {
            set arrival_sum($instance) [expr {$arrival_sum($instance) + $arrival}]
            incr register_count($instance)
        } else {
            set top_sum [expr {$top_sum + $arrival}]
            incr top_count
            dict set top_arrival [get_full_name [$pin instance]] $arrival
        }
    }
    foreach instance $partitions {
        set mean($instance) [expr {$arrival_sum($instance) / max($register_count($instance), 1)}]
    }
    set means [lmap instance $partitions {format %.1f $mean($instance)}]
    say [format "%s mean arrival %.1f ps at the top's own %d registers, %s at the partitions'" \
        $clock_port [expr {$top_sum / max($top_count, 1)}] $top_count [join $means {, }]]

    # the partitions' own tree in place, from the clock pin to the registers' mean, against the
    # clock tree delay that the views give the top
    set delays {}
    foreach instance $partitions {
        # the first cell inside the partition that the clock pin's net reaches
        set first ""
        foreach pin [get_pins -of_objects [get_nets $instance/$clock_port]] {
            if {[get_full_name $pin] ne "$instance/$clock_port" && [get_property $pin direction] eq "input"} {
                set first $pin
                break
            }
        }
        if {$first eq ""} {
            fail "no cell on $instance/$clock_port"
            continue
        }
        set vertex [lindex [$first vertices] 0]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$early eq "NULL" || $late eq "NULL"} {
            fail "no clock reaches $instance/$clock_port"
            continue
        }
        set pin_arrival [expr {([ps [$early arrival]] + [ps [$late arrival]]) / 2}]
        lappend delays [format %.1f [expr {$mean($instance) - $pin_arrival}]]
    }
    say "$clock_port tree delay in the partitions, clock pin to registers' mean: [join $delays {, }] ps"

    # Skew between the levels
    # Every top register that launches into a partition or captures from it must be clocked within
    # the bound of that partition's registers' mean, both ways, because the partition's minimum
    # budgets and the flow's maximum delays into the partitions rest on it. Scan ports are left
    # out: scan_en and the chains are timed in shift mode alone.
    set channel [open $::env(PARTITION_SDC)]
    set text [read $channel]
    close $channel
    if {![regexp -line {^set level_skew ([0-9.]+)$} $text -> late_bound]
            || ![regexp -line {^set level_skew_early ([0-9.]+)$} $text -> early_bound]} {
        error "$::env(PARTITION_SDC) sets no level_skew or level_skew_early"
    }
    set skew_lines {}
    foreach instance $partitions {
        set registers {}
        set other 0
        foreach pin [get_pins $instance/*] {
            set port [$pin port_name]
            if {$port eq $clock_port || [string match scan_* $port]} {
                continue
            }
            set outside {}
            set inside {}
            foreach leaf [sta::net_connected_pins [[[sta::find_pin $instance/$port] term] net]] {
                if {[$leaf is_hierarchical]} {
                    continue
                }
                if {[string match $instance/* [get_full_name $leaf]]} {
                    lappend inside $leaf
                } else {
                    lappend outside $leaf
                }
            }
            if {[get_property $pin direction] eq "input"} {
                if {![llength $inside]} {
                    continue
                }
                set ends [get_fanin -flat -startpoints_only -to [lrange $inside 0 0]]
            } else {
                set ends {}
                foreach leaf $outside {
                    if {[$leaf is_load]} {
                        set ends [concat $ends [get_fanout -flat -endpoints_only -from $leaf]]
                    }
                }
            }
            foreach end $ends {
                if {![regexp {^(.*)/[^/]+$} [get_full_name $end] -> name]} {
                    incr other
                } elseif {[dict exists $top_arrival $name]} {
                    dict set registers $name [dict get $top_arrival $name]
                } elseif {![string match $instance/* $name]} {
                    incr other
                }
            }
        }
        if {![dict size $registers]} {
            fail "no top register exchanges data with $instance"
            continue
        }
        set arrivals [dict values $registers]
        set late [expr {[tcl::mathfunc::max {*}$arrivals] - $mean($instance)}]
        set early [expr {$mean($instance) - [tcl::mathfunc::min {*}$arrivals]}]
        lappend skew_lines [format "%s %.1f/%.1f" [string range $instance 2 end] $early $late]
        say [format "skew to %s: %d top registers from %.1f ps before to %.1f ps after its registers' mean %.1f (%d other ends)" \
            $instance [dict size $registers] $early $late $mean($instance) $other]
        if {$early > $early_bound} {
            fail [format "%s skew between the levels at %s: a top register %.1f ps before the partition's, above the bound of %s ps" \
                $mode_corner $instance $early $early_bound]
        }
        if {$late > $late_bound} {
            fail [format "%s skew between the levels at %s: a top register %.1f ps after the partition's, above the bound of %s ps" \
                $mode_corner $instance $late $late_bound]
        }
    }
    say "skew between the levels, top registers before/after each partition's mean in ps, bounds $early_bound/$late_bound: [join $skew_lines {, }]"

    # port groups, as the partition's SDC sets them
    set groups {
        "enq_mask, enq_tag, enq_uop" {enq_mask* enq_tag* enq_uop*}
        "enq_valid" {enq_valid}
        "fl_*, ret_valid" {fl_valid fl_replay fl_tag* fl_slot* ret_valid}
        "rst_n" {rst_n}
        "rpl_gnt" {rpl_gnt}
        "occ_rows" {occ_rows*}
        "fl_nomatch, ret_empty" {fl_nomatch ret_empty}
        "rpl_req, rpl_more, rpl_first_new, rpl_empty" {rpl_req rpl_more rpl_first_new rpl_empty}
        "rpl_ stage outputs" {rpl_first rpl_last rpl_mask* rpl_tag* rpl_slot* rpl_uop*}
    }

    # Top-side delay of one partition port, as {max min}, or {} where no path crosses it. An
    # input is measured at the partition's first cells after the pin, and an output from its last
    # cell before the pin to the top's loads on the net, so both include the few ps of the
    # partition's own wire at the pin. An output's last cell can drive the partition's own logic
    # too, whose paths are the partition's and are left out.
    proc top_delay {instance port direction mean} {
        global period top_uncertainty
        set outside [sta::find_pin $instance/$port]
        set inside {}
        set top_loads {}
        foreach pin [sta::net_connected_pins [[$outside term] net]] {
            if {[$pin is_hierarchical]} {
                continue
            }
            if {[string match $instance/* [get_full_name $pin]]} {
                if {($direction eq "in" && [$pin is_load]) || ($direction eq "out" && [$pin is_driver])} {
                    lappend inside [lindex [$pin vertices] 0]
                }
            } elseif {[$pin is_load]} {
                lappend top_loads [lindex [$pin vertices] 0]
            }
        }
        set late {}
        set early {}
        if {$direction eq "in"} {
            foreach vertex $inside {
                set path [sta::vertex_worst_arrival_path $vertex max]
                if {$path ne "NULL"} {
                    lappend late [expr {[ps [$path arrival]] - $mean}]
                }
                set path [sta::vertex_worst_arrival_path $vertex min]
                if {$path ne "NULL"} {
                    lappend early [expr {[ps [$path arrival]] - $mean}]
                }
            }
        } else {
            # the driver's required time through the top's loads alone: its arrival plus the
            # least slack at those loads, whose arrival comes from this driver only
            foreach vertex $inside {
                set driver_late [sta::vertex_worst_arrival_path $vertex max]
                set driver_early [sta::vertex_worst_arrival_path $vertex min]
                if {$driver_late eq "NULL" || $driver_early eq "NULL"} {
                    continue
                }
                foreach load $top_loads {
                    set path [sta::vertex_worst_slack_path $load max]
                    if {$path ne "NULL"} {
                        set required [expr {[ps [$driver_late arrival]] + [ps [$path required]] - [ps [$path arrival]]}]
                        lappend late [expr {$period + $mean - [dict get $top_uncertainty setup] - $required}]
                    }
                    set path [sta::vertex_worst_slack_path $load min]
                    if {$path ne "NULL"} {
                        set required [expr {[ps [$driver_early arrival]] - ([ps [$path arrival]] - [ps [$path required]])}]
                        lappend early [expr {$mean + [dict get $top_uncertainty hold] - $required}]
                    }
                }
            }
        }
        if {![llength $late] || ![llength $early]} {
            return {}
        }
        return [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
    }

    set table [open [file join $out budgets.txt] w]
    puts $table "Partition port budgets against flat timing, $mode_corner, in ps from the mean clock arrival at each"
    puts $table "partition's registers. Setup: the top's delay to the pin (input) or from the pin to its register"
    puts $table "(output), at most the budget's -max. Hold: the earliest arrival at the pin (input), or the mean"
    puts $table "less the time until which the top needs the output held (output), at least the budget's -min."
    puts $table "Each line gives the worst port of the group in that placement and its margin."
    puts $table ""
    foreach {label patterns} $groups {
        set ports {}
        foreach port [lsort -dictionary [dict keys $budgets]] {
            foreach pattern $patterns {
                if {[string match $pattern $port]} {
                    lappend ports $port
                    break
                }
            }
        }
        if {![llength $ports]} {
            fail "no budget in $::env(PARTITION_SDC) for $label"
            continue
        }
        set untimed 0
        set setup_line {}
        set hold_line {}
        set setup_worst {}
        set hold_worst {}
        foreach instance $partitions {
            set setup {}
            set hold {}
            foreach port $ports {
                set budget [dict get $budgets $port]
                set delays [top_delay $instance $port [dict get $budget direction] $mean($instance)]
                if {![llength $delays]} {
                    incr untimed
                    continue
                }
                lassign $delays late early
                set margin [expr {[dict get $budget max] - $late}]
                if {![llength $setup] || $margin < [lindex $setup 0]} {
                    set setup [list $margin $late [dict get $budget max] $port]
                }
                set margin [expr {$early - [dict get $budget min]}]
                if {![llength $hold] || $margin < [lindex $hold 0]} {
                    set hold [list $margin $early [dict get $budget min] $port]
                }
            }
            foreach side {setup hold} {
                set found [set $side]
                if {![llength $found]} {
                    lappend ${side}_line [format "%-12s no path" $instance]
                    continue
                }
                lassign $found margin delay budget port
                lappend ${side}_line [format "%-12s %8.1f against %6.1f, margin %7.1f at %s" $instance $delay $budget $margin $port]
                set worst [set ${side}_worst]
                if {![llength $worst] || $margin < [lindex $worst 0]} {
                    set ${side}_worst [list $margin $delay $budget $port $instance]
                }
                if {$margin < 0} {
                    fail [format "%s %s budget of %s broken at %s/%s: %.1f ps against %.1f" \
                        $mode_corner $side $label $instance $port $delay $budget]
                }
            }
        }
        set count [llength $ports]
        puts $table "$label ([dict get [dict get $budgets [lindex $ports 0]] direction], $count [expr {$count == 1 ? "port" : "ports"}])"
        puts $table "  setup"
        foreach line $setup_line {
            puts $table "    $line"
        }
        puts $table "  hold"
        foreach line $hold_line {
            puts $table "    $line"
        }
        if {$untimed} {
            puts $table "  $untimed ports of all placements are crossed by no path"
        }
        puts $table ""
        if {[llength $setup_worst] && [llength $hold_worst]} {
            lassign $setup_worst margin delay budget port instance
            set text [format "budget %s: setup %.1f against %.1f at %s/%s" $label $delay $budget $instance $port]
            lassign $hold_worst margin delay budget port instance
            say [format "%s, hold %.1f against %.1f at %s/%s" $text $delay $budget $instance $port]
            foreach side {setup hold} {
                set worst [set ${side}_worst]
                if {![info exists least($side)] || [lindex $worst 0] < [lindex $least($side) 0]} {
                    set least($side) [concat $worst [list $label]]
                }
            }
        }
    }
    close $table
    set margins {}
    foreach side {setup hold} {
        if {[info exists least($side)]} {
            lassign $least($side) margin delay budget port instance label
            lappend margins [format "%s margin %.1f ps (%s, %.1f against %.1f at %s/%s)" \
                $side $margin $label $delay $budget $instance $port]
        }
    }
    say "budgets: least [join $margins {, least }]"
}

if {[llength $failures]} {
    say "failed, [llength $failures] faults"
    exit 1
}
say passed
