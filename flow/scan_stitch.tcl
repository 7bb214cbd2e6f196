# Scan chains stitched by location, after global placement

source flow/open.tcl
load_stage 3_2_spare

set db [ord::get_db]
set block [ord::get_db_block]

# scan flops and the pin where each takes its scan data
set flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst findITerm SI] ne "NULL"} {
        set scan_input [$inst findITerm SI]
    } elseif {[string match DFFASR* [[$inst getMaster] getName]]} {
        set scan_input [[$block findInst "${name}_scan_mux"] findITerm A2]
    } else {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # clock port behind the clock pin, through clock gates and buffers, and the nearest gate
    set clock ""
    set gate ""
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set clock [[lindex $ports 0] getName]
            break
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        switch -glob [[$source getMaster] getName] {
            ICG* {
                if {$gate eq ""} {
                    set gate [$source getName]
                }
                set net [[$source findITerm CLK] getNet]
            }
            BUF* - INV* - CKINV* { set net [[$source findITerm A] getNet] }
            default { break }
        }
    }
    lappend flops [list $inst $scan_input $x $y $clock $gate]
}
set total [llength $flops]
puts "scan: $total flops"

# Flops in bands of height 'band', across each band in alternate directions
proc serpentine {flops band direction} {
    set keyed {}
    foreach flop $flops {
        set stripe [expr {[lindex $flop 3] / $band}]
        if {$direction eq "down"} {
            set stripe [expr {-$stripe}]
        }
        set x [lindex $flop 2]
        if {$stripe % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $stripe $x $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Flops behind one clock gate as one unit at their centre, {x y flops}; every other flop is a unit
# of its own.
proc centre {flops} {
    set x 0
    set y 0
    foreach flop $flops {
        incr x [lindex $flop 2]
        incr y [lindex $flop 3]
    }
    set count [llength $flops]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc gate_units {flops} {
    set units {}
    set groups [dict create]
    foreach flop $flops {
        set gate [lindex $flop 5]
        if {$gate eq ""} {
            lappend units [list [lindex $flop 2] [lindex $flop 3] [list $flop]]
        } else {
            dict lappend groups $gate $flop
        }
    }
    dict for {gate members} $groups {
        lappend units [list {*}[centre $members] $members]
    }
    return $units
}

# A U from the east end: west along the northern half of the flops, back east along the southern
# half
proc u_order_units_east {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    set half [expr {$count / 2}]
    set north {}
    set south {}
    set taken 0
    foreach unit [lsort -integer -decreasing -index 1 $units] {
        if {$taken < $half} {
            lappend north $unit
        } else {
            lappend south $unit
        }
        incr taken [llength [lindex $unit 2]]
    }
    return [concat [lsort -integer -decreasing -index 0 $north] [lsort -integer -index 0 $south]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 2] - [lindex $b 2]) + abs([lindex $a 3] - [lindex $b 3])}]
}

# Each unit's flops in bands, entered from the end nearer the flop before
proc unit_runs {units band} {
    set runs {}
    set previous ""
    foreach unit $units {
        set run [serpentine [lindex $unit 2] $band down]
        if {$previous ne "" && [distance $previous [lindex $run end]] < [distance $previous [lindex $run 0]]} {
            set run [lreverse $run]
        }
        lappend runs $run
        set previous [lindex $run end]
    }
    return $runs
}

# Each chain is a list of runs, flops that must stay consecutive.
set band [expr {int($scan_band * [$block getDbUnitsPerMicron])}]
set chains {}
if {$level eq "dtb_thread"} {
    # Four vertical strips of equal flop counts, west to east, one chain each.
    # Each chain is a U: down its strip's west half from the north, back up the east half, so that
    # it starts and ends near its scan pins at the north.
    set by_x [lsort -integer -index 2 $flops]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set first [expr {$chain * $total / $scan_chains}]
        set last [expr {($chain + 1) * $total / $scan_chains - 1}]
        set half [expr {($last - $first + 1) / 2}]
        set west [lrange $by_x $first [expr {$first + $half - 1}]]
        set east [lrange $by_x [expr {$first + $half}] $last]
        set runs {}
        foreach flop [concat [serpentine $west $band down] [serpentine $east $band up]] {
            lappend runs [list $flop]
        }
        lappend chains $runs
    }
} else {
    # Both chains start and end at the east end. The first takes every fab_clk flop, then the
    # northern core_clk flops through a lockup latch; the second the southern ones.
    # A link between two gated branches of the tree sees their skew in shift and needs hold
    # delay, so the flops of one clock gate follow each other and the groups are ordered by their
    # centres.
    set fabric {}
    set core {}
    foreach flop $flops {
        if {[lindex $flop 4] eq $fabric_clock} {
            lappend fabric $flop
        } else {
            lappend core $flop
        }
    }

    # The northern core_clk units up to exactly the first chain's share go north. The unit at the
    # cut is split by height.
    set north_count [expr {$total / 2 - [llength $fabric]}]
    set north {}
    set south {}
    set taken 0
    foreach unit [lsort -integer -decreasing -index 1 [gate_units $core]] {
        set members [lindex $unit 2]
        set room [expr {$north_count - $taken}]
        if {[llength $members] <= $room} {
            lappend north $unit
            incr taken [llength $members]
        } elseif {$room > 0} {
            set by_y [lsort -integer -decreasing -index 3 $members]
            set upper [lrange $by_y 0 [expr {$room - 1}]]
            set lower [lrange $by_y $room end]
            lappend north [list {*}[centre $upper] $upper]
            lappend south [list {*}[centre $lower] $lower]
            incr taken $room
            puts "scan: the $room northern flops of [llength $members] behind [lindex $members 0 5] go to the first chain"
        } else {
            lappend south $unit
        }
    }

    set fabric_units [lsort -integer -decreasing -index 0 [gate_units $fabric]]
    lappend chains [unit_runs [concat $fabric_units [u_order_units_east $north]] $band]
    lappend chains [unit_runs [u_order_units_east $south] $band]
}

# A chain must not end on a synchronizer's first stage. Its last flop then moves one place in,
# inside its clock group, or past the whole group before it if it is alone.
set index 0
foreach runs $chains {
    set last_name [[lindex $runs end end 0] getName]
    if {[regexp $synchronizer_first_stage $last_name]} {
        set run [lindex $runs end]
        if {[llength $run] > 1} {
            lset runs end [lreplace $run end-1 end [lindex $run end] [lindex $run end-1]]
        } else {
            set runs [lreplace $runs end-1 end [lindex $runs end] [lindex $runs end-1]]
        }
        puts "scan: chain $index would end on $last_name, moved one place in"
        set last_name [[lindex $runs end end 0] getName]
        if {[regexp $synchronizer_first_stage $last_name]} {
            error "scan: chain $index still ends on the synchronizer stage $last_name"
        }
    }
    lset chains $index [concat {*}$runs]
    incr index
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# stitching
set lockups 0
set index 0
foreach chain $chains port $scan_ports {
    set net [port_net "scan_in\[$port\]"]
    set previous_clock ""
    set previous_gate ""
    set previous_flop ""
    set position 0
    set branch_links 0
    foreach flop $chain {
        lassign $flop inst scan_input x y clock gate
        if {$previous_flop ne "" && ($clock ne $previous_clock || $gate ne $previous_gate)} {
            incr branch_links
        }
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_$index"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${index}_q"]
            [$latch findITerm Q] connect $net
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            incr lockups
        }
        $scan_input connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${index}_$position"]
            $output connect $net
        }
        set previous_clock $clock
        set previous_gate $gate
        set previous_flop $inst
        incr position
    }

    # The scan outputs are tied low in the RTL: the buffer from the tie, and the tie once it drives
    # nothing else, go.
    set out_net [port_net "scan_out\[$port\]"]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set tie_buffer [$iterm getInst]
        set source NULL
        foreach candidate [$tie_buffer getITerms] {
            if {[$candidate isInputSignal]} {
                set source [$candidate getNet]
            }
        }
        odb::dbInst_destroy $tie_buffer
        if {$source eq "NULL"} {
            continue
        }
        set loads 0
        foreach other [$source getITerms] {
            if {[$other isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$source getBTerms]] == 0} {
            foreach other [$source getITerms] {
                odb::dbInst_destroy [$other getInst]
            }
            odb::dbNet_destroy $source
        }
    }

    # The last flop's QN may already drive logic, so a buffer joins it to the port net.
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $port has [llength $chain] flops, $branch_links links between clock branches"
    incr index
}
puts "scan: $lockups lockup latches"

global_connect
save_stage 3_3_stitch
