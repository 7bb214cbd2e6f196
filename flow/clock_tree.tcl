# Clock tree, then setup and hold repair at the slow and fast corners

source flow/open.tcl
source flow/corners.tcl
load_scenes
read_db [file join $build 3_4_place.odb]
read_constraints 1
set_layout_rules

set db [ord::get_db]
set block [ord::get_db_block]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked apart from the
# registers that write and read them. They join the register tree once it is built. The
# partitions at the top stay on the tree: the builder takes each partition's clock pin as a sink
# with the clock tree delay of its view, and clocks it that much ahead of the top's registers.
set srams {}
foreach inst [$block getInsts] {
    if {[info exists sram_master] && [[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
        foreach pin $sram_clock_pins {
            [$inst findITerm $pin] disconnect
        }
    }
}

# Partition clock buffers
# Each partition's clock pin gets a buffer of its own in the first row over the pin, so that the
# tree reaches a small sink there and the partition's clock net is a short stub. With two
# partitions on one leaf net of 80 um, the builder's delay for that net came out 20 to 25 ps
# below the timer's, and the partitions' registers were clocked that much after the top's.
if {[info exists partition_master]} {
    set clock_net [$block findNet $clock_port]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} {
            continue
        }
        set name [$inst getName]
        set pin [$inst findITerm $clock_port]
        set buffer [odb::dbInst_create $block [$db findMaster $partition_clock_buffer] "partition_clock_buffer_$name"]
        set net [odb::dbNet_create $block "partition_clock_$name"]
        $net setSigType CLOCK
        $pin disconnect
        [$buffer findITerm A] connect $clock_net
        [$buffer findITerm Y] connect $net
        $pin connect $net
        lassign [centre [$pin getBBox]] x y
        set width [[$buffer getMaster] getWidth]
        $buffer setLocation [expr {$x - $width / 2}] [expr {[[$inst getBBox] yMax] + round($partition_halo_y * [$block getDbUnitsPerMicron])}]
        $buffer setPlacementStatus PLACED
        set_dont_touch [get_cells "partition_clock_buffer_$name"]
    }
    detailed_placement
}

# clock tree
# The platform prices clock wires at 51 ohm/um; the trunks go on M5, which has 19. The tree
# keeps to the stronger SLVT buffers, which took the slow corner's mean latency from 272 to 185 ps
# on this block against the builder's own choice.
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists partition_master]} {
    # Twice the late bound between the levels. The builder keeps about 45 ps of its target back,
    # so the late bound alone left it no room: it built a tree 130 ps deeper, and the top's
    # registers came up to 27 ps after the partitions'. At 55 ps, the span of both bounds, they
    # came up to 46 ps before them.
    set clock_max_skew [expr {2 * [level_skew]}]
}
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew

# Trunks across the partition row
# A clock net from the north band to the south band crosses a partition on M7 wherever the
# builder put its two buffers, and drops into the south band there. Under a pin field it met the
# band's M7 straps and full M4 rows, and global route overflowed. Both ends of such a net are
# moved to the middle of the nearest channel, which is free on every layer.
if {[info exists partition_master]} {
    set dbu [$block getDbUnitsPerMicron]
    set row_south [expr {round($partition_y * $dbu)}]
    set row_north [expr {round(($partition_y + $partition_height) * $dbu)}]
    set row_west [expr {round($partition_x * $dbu)}]
    set row_east [expr {round(($partition_x + ($partition_count - 1) * $partition_pitch + $partition_width) * $dbu)}]
    set channels {}
    for {set gap 1} {$gap < $partition_count} {incr gap} {
        lappend channels [expr {round(($partition_x + $gap * $partition_pitch - ($partition_pitch - $partition_width) / 2) * $dbu)}]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver NULL
        set south {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[[$inst getBBox] yMax] <= $row_south} {
                lappend south $inst
            }
        }
        if {$driver eq "NULL" || ![llength $south] || [[$driver getBBox] yMin] < $row_north} {
            continue
        }
        lassign [centre [$driver getBBox]] x y
        if {$x < $row_west || $x > $row_east} {
            continue
        }
        set channel [lindex $channels 0]
        foreach candidate $channels {
            if {abs($candidate - $x) < abs($channel - $x)} {
                set channel $candidate
            }
        }
        set ends [list $driver {*}$south]
        if {[llength [lsearch -all -inline -not [lmap inst $ends {[$inst getMaster] getName}] BUF*]]} {
            puts "clock: [$net getName] crosses the partition row to a register and is left where it is"
            continue
        }
        foreach inst $ends {
            $inst setLocation [expr {$channel - [[$inst getMaster] getWidth] / 2}] [[$inst getBBox] yMin]
            $inst setPlacementStatus PLACED
        }
        puts [format "clock: %s crosses the partition row in the channel at %.3f um, %.1f um from its driver" \
            [$net getName] [expr {double($channel) / $dbu}] [expr {double(abs($channel - $x)) / $dbu}]]
    }
    detailed_placement
}

# SRAMs on the register tree
# Each SRAM gets a buffer of its own, fed from the nearest net of the ungated tree that the
# clock reaches well ahead of the registers, so that the SRAM is clocked a little before them.
# Its write ports need 50 ps of hold, which the registers that feed them then meet without
# delay cells, and its read data has over 150 ps of hold slack to give.
set ::clock_tree_built 1
read_constraints 1
estimate_parasitics -placement
set taps {}
if {[llength $srams]} {
    set mean [mean_clock_arrival $clock_port ss]
    set queue [list [$block findNet $clock_port]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {[get_property [get_pins [$output getName]] arrival_max_rise] <= $mean - $sram_clock_lead} {
                    lappend taps [$output getNet]
                }
                lappend queue [$output getNet]
            }
        }
    }
    if {![llength $taps]} {
        error "no net of the $clock_port tree is reached $sram_clock_lead ps ahead of the registers"
    }
}

set dbu [$block getDbUnitsPerMicron]
set sram_buffers {}
foreach sram $srams {
    regexp {(u_sram_\d+)\.} [$sram getName] -> wrapper
    lassign [centre [[$sram findITerm [lindex $sram_clock_pins 0]] getBBox]] x y
    set nearest ""
    set best 0
    foreach tap $taps {
        foreach iterm [$tap getITerms] {
            lassign [centre [[$iterm getInst] getBBox]] pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $tap
                set best $distance
            }
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] "sram_clock_buffer_$wrapper"]
    set net [odb::dbNet_create $block "sram_clock_$wrapper"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $net
    foreach pin $sram_clock_pins {
        [$sram findITerm $pin] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend sram_buffers [$sram getName] $nearest $best
}
global_connect
detailed_placement

# Port budgets count from the registers' mean clock arrival, which the SRAMs' buffers moved, so
# the SDC is read again before the repair.
read_constraints 1
estimate_parasitics -placement
set mean [mean_clock_arrival $clock_port ss]
foreach {name tap distance} $sram_buffers {
    set pin [get_pins $name/[lindex $sram_clock_pins 0]]
    puts [format "clock: %s on %s, %.1f um away, clocked at %.1f ps against the registers' %.1f (slow corner)" \
        $name [$tap getName] [expr {double($distance) / $dbu}] [get_property $pin arrival_max_rise] $mean]
}

# port buffers
# Sign-off wants a buffer or an inverter between every port that switches and the logic behind
# it. A port that meets logic or a partition gets a buffer next to its pin, under dont_touch so
# that the repair neither removes nor resizes it. The clock ports have their trees.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_sources} {
        continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set bare 0
    foreach iterm [$net getITerms] {
        if {($input ? [$iterm isInputSignal] : [$iterm isOutputSignal])
                && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        lassign [centre [$bterm getBBox]] x y
        set cell $port_buffer
        if {$input && [info exists port_delay_inputs]} {
            foreach pattern $port_delay_inputs {
                if {[string match $pattern [$bterm getName]]} {
                    set cell $port_delay_buffer
                }
            }
        }
        set buffer [insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] \
            -buffer_cell $cell -buffer_name port_buffer -net_name port_net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
        set_dont_touch $buffer
        incr port_buffers
    }
}
puts "ports: $port_buffers ports get a buffer"
detailed_placement

estimate_parasitics -placement
report_corners 4_cts_before_repair
if {$hold_repair eq "placed"} {
    repair_timing -setup -hold -skip_pin_swap -setup_margin $setup_margin -hold_margin $hold_margin
} else {
    repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 4_cts
save_stage 4_cts 1
