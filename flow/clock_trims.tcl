# Clock trims between the levels, on the routed top before its hold repair
#
# Every top register that exchanges data with a partition must be clocked within the bounds
# between the levels from that partition's registers' mean. The clock buffers and clock gates on
# the way to those registers and to the partitions' clock pins take the threshold voltage that
# leaves the most room to both bounds at both corners. A cell of another threshold voltage has
# the same layout, so no wire is drawn again. A slower threshold voltage adds about three times
# as much delay at SS as at FF, which suits the bounds, since the top's registers lie further
# ahead of the partitions at SS.

set db [ord::get_db]
set early_bound [level_skew level_skew_early]
set late_bound [level_skew]
set partitions [lmap cell [get_cells -filter "ref_name == $partition_master"] {get_full_name $cell}]

# registers that exchange data with each partition
set exchanging {}
set registers {}
foreach name $partitions {
    set found {}
    foreach pin [get_pins $name/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {$port eq $clock_port || [string match scan_* $port]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            set ends [get_fanin -to $pin -flat -startpoints_only]
        } else {
            set ends [get_fanout -from $pin -flat -endpoints_only]
        }
        foreach end $ends {
            set inst [$block findInst [file dirname [get_full_name $end]]]
            if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
                dict set found [$inst getName] 1
            }
        }
    }
    if {![dict size $found]} {
        error "no top register exchanges data with $name"
    }
    dict set exchanging $name [dict keys $found]
    foreach register [dict keys $found] {
        dict set registers $register 1
    }
}

# clock buffers and clock gates that come in more than one threshold voltage
proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}
proc trimmable {inst} {
    regexp {^(BUF|ICG).*_(R|L|SL)$} [[$inst getMaster] getName]
}

# each register's and partition's trimmable clock cells, and a pin that each cell clocks
proc clock_cells {inst} {
    global trim_sink clock_port
    set cells {}
    set iterm [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : $clock_port}]]
    set sink [get_pins "{[$inst getName]/[[$iterm getMTerm] getName]}"]
    while {1} {
        set driver [clock_driver $iterm]
        if {$driver eq "NULL"} {
            break
        }
        if {[trimmable $driver]} {
            lappend cells [$driver getName]
            if {![info exists trim_sink([$driver getName])]} {
                set trim_sink([$driver getName]) $sink
            }
        }
        set iterm [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} {
            break
        }
    }
    return $cells
}
set cells_of {}
foreach register [dict keys $registers] {
    dict set cells_of $register [clock_cells [$block findInst $register]]
}
foreach name $partitions {
    dict set cells_of $name [clock_cells [$block findInst $name]]
}
set candidates [lsort -unique [concat {*}[dict values $cells_of]]]

# Arrival of a register's clock, or the partition registers' mean: the arrival at the partition's
# clock pin and the clock tree delay of its view
proc clock_value {name scene} {
    global clock_port partitions
    if {$name in $partitions} {
        set pin [get_pins $name/$clock_port]
        set view [lindex [corner_views [string toupper $scene]] 0]
        return [expr {[pin_arrival $pin $clock_port $scene] + [view_clock_delay $view $clock_port [get_property $pin slew_max_rise]]}]
    }
    return [pin_arrival [get_pins "{$name/CLK}"] $clock_port $scene]
}

# Registers that share their trimmable cells shift together, so each partition keeps the earliest
# and latest of each such group at each corner.
proc measure {} {
    global exchanging cells_of partitions group_range partition_base group_keys
    array unset group_range
    array unset partition_base
    array unset group_keys
    foreach scene {ss ff} {
        foreach name $partitions {
            set partition_base($name,$scene) [clock_value $name $scene]
        }
        set arrival {}
        foreach register [dict keys $cells_of] {
            if {$register ni $partitions} {
                dict set arrival $register [clock_value $register $scene]
            }
        }
        foreach name $partitions {
            foreach register [dict get $exchanging $name] {
                set key [list $name $scene [dict get $cells_of $register]]
                set value [dict get $arrival $register]
                if {[info exists group_range($key)]} {
                    lassign $group_range($key) first last
                    set group_range($key) [list [expr {min($first, $value)}] [expr {max($last, $value)}]]
                } else {
                    set group_range($key) [list $value $value]
                    lappend group_keys($name,$scene) $key
                }
            }
        }
    }
}

# Other masters that a cell may take: its twins of the other threshold voltages, and for a
# partition's clock buffer also the smaller drives that fit in its place. At partition 4 of the
# layout with spares the buffer's slowest threshold voltage still left the partition's registers
# too early at FF, so its drive is the next step.
proc alternatives {inst} {
    global clock_trims partition_clock_sizes db
    set master [[$inst getMaster] getName]
    regexp {^(\S+)_ASAP7_75t_[A-Z]+$} $master -> size
    set sizes [list $size]
    if {[string match partition_clock_buffer_* [$inst getName]] && [info exists partition_clock_sizes]} {
        set sizes $partition_clock_sizes
    }
    set width [[$inst getMaster] getWidth]
    set result {}
    foreach size $sizes {
        foreach flavour $clock_trims {
            set other [$db findMaster ${size}_ASAP7_75t_$flavour]
            if {$other ne "NULL" && [$other getWidth] <= $width} {
                lappend result [$other getName]
            }
        }
    }
    return $result
}

# Shift of a cell's loads for each master that it may take, measured at one pin that it clocks
proc measure_shifts {} {
    global candidates trim_sink shift db clock_port partitions untouchable options
    array unset shift
    foreach cell $candidates {
        set inst [[ord::get_db_block] findInst $cell]
        set master [[$inst getMaster] getName]
        set sink $trim_sink($cell)
        set owner [get_full_name [get_cells -of_objects $sink]]
        if {[$inst isDoNotTouch]} {
            set untouchable($cell) 1
            unset_dont_touch [get_cells $cell]
        }
        foreach scene {ss ff} {
            set base($scene) [clock_value $owner $scene]
        }
        if {![info exists options($cell)]} {
            set options($cell) [alternatives $inst]
        }
        foreach other $options($cell) {
            $inst swapMaster [$db findMaster $other]
            foreach scene {ss ff} {
                set shift($cell,$other,$scene) [expr {[clock_value $owner $scene] - $base($scene)}]
            }
        }
        $inst swapMaster [$db findMaster $master]
    }
}

# least room of each partition at each corner for a choice of threshold voltages, as a list of
# {room partition scene early late shortfall}, where the shortfall adds up how far each group of
# registers lies inside the goal
proc rooms {choice} {
    global clock_trim_goal
    global group_range group_keys partitions partition_base cells_of shift early_bound late_bound
    set result {}
    foreach name $partitions {
        foreach scene {ss ff} {
            set mean $partition_base($name,$scene)
            foreach cell [dict get $cells_of $name] {
                set mean [expr {$mean + $shift($cell,[dict get $choice $cell],$scene)}]
            }
            set first 1e9
            set last -1e9
            set shortfall 0
            foreach key $group_keys($name,$scene) {
                lassign $group_range($key) low high
                set offset 0
                foreach cell [lindex $key 2] {
                    set offset [expr {$offset + $shift($cell,[dict get $choice $cell],$scene)}]
                }
                set first [expr {min($first, $low + $offset)}]
                set last [expr {max($last, $high + $offset)}]
                set room [expr {min($early_bound - $mean + $low + $offset, $late_bound - $high - $offset + $mean)}]
                set shortfall [expr {$shortfall + min(0, $room - $clock_trim_goal)}]
            }
            set early [expr {$mean - $first}]
            set late [expr {$last - $mean}]
            lappend result [list [expr {min($early_bound - $early, $late_bound - $late)}] $name $scene $early $late $shortfall]
        }
    }
    return $result
}

# Rooms above the goal count no further, and each trimmed cell costs a little, so that only
# cells that help are trimmed. The least room of each partition counts most, but a group of
# registers that moves towards the goal counts too, since the least room moves only once every
# group at that end has moved.
proc score {choice} {
    global clock_trim_goal current
    set total 0
    foreach entry [rooms $choice] {
        lassign $entry room name scene early late shortfall
        set total [expr {$total + min($room, $clock_trim_goal) + 0.25 * $shortfall}]
    }
    dict for {cell flavour} $choice {
        if {$flavour ne [dict get $current $cell]} {
            set total [expr {$total - 0.01}]
        }
    }
    return $total
}

proc report_rooms {label choice} {
    set least 1e9
    set lines {}
    foreach entry [rooms $choice] {
        lassign $entry room name scene early late
        set least [expr {min($least, $room)}]
        lappend lines [format "%s %s %.1f/%.1f" $name $scene $early $late]
    }
    puts [format "clock trims: %s, least room %.1f ps; top registers before/after each partition's mean: %s" \
        $label $least [join $lines ", "]]
    return $least
}

# A cell that takes another drive keeps its origin. The smaller drives' input pin covers that of
# BUFx12f, so the tree's wire still lands on it, and only the output net, the short stub to the
# partition's pin, is routed again with the hold repair's cells. Routing the tree's leaf net
# again took partition 7's from 94 to 110 um and clocked the partition 14 ps later at SS than
# the trims had measured.
set clock_trim_rerouted {}
for {set round 1} {$round <= 6} {incr round} {
    measure
    measure_shifts
    set current {}
    foreach cell $candidates {
        dict set current $cell [[[$block findInst $cell] getMaster] getName]
    }
    set least [report_rooms "round $round, [llength $candidates] cells, as routed" $current]
    set choice $current
    set best [score $choice]
    while {1} {
        set move {}
        foreach cell $candidates {
            foreach other $options($cell) {
                if {$other eq [dict get $choice $cell] || ![info exists shift($cell,$other,ss)]} {
                    continue
                }
                set trial [dict replace $choice $cell $other]
                set value [score $trial]
                if {$value > $best + 1e-6} {
                    set best $value
                    set move [list $cell $other]
                }
            }
        }
        if {![llength $move]} {
            break
        }
        dict set choice {*}$move
    }
    set changed 0
    dict for {cell master} $choice {
        if {$master ne [dict get $current $cell]} {
            set inst [$block findInst $cell]
            set width [[$inst getMaster] getWidth]
            $inst swapMaster [$db findMaster $master]
            if {[[$inst getMaster] getWidth] != $width} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$iterm isOutputSignal]} {
                        dict set clock_trim_rerouted [$net getName] $net
                    }
                }
            }
            puts "clock trims: $cell to $master"
            incr changed
        }
    }
    report_rooms "round $round, $changed cells trimmed, expected" $choice
    if {!$changed} {
        break
    }
}
foreach cell [array names untouchable] {
    set_dont_touch [get_cells $cell]
}
