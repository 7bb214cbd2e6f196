# Scan chains stitched by location, after global placement

source flow/open.tcl
load_stage [expr {$level eq "dtb_thread" ? "3_2_spare" : "3_2_gpl"}]

set db [ord::get_db]
set block [ord::get_db_block]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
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
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            ICG* { set net [[$inst findITerm CLK] getNet] }
            BUF* - INV* - CKINV* { set net [[$inst findITerm A] getNet] }
            default { break }
        }
    }
    return ""
}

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
    set clock [clock_port [$inst findITerm CLK]]
    lappend flops [list $inst $scan_input $x $y $clock]
}
set total [llength $flops]
puts "scan: $total flops"

# A U through a set of flops: down its west half from the north, back up the east half, so that
# a chain starts and ends near its scan pins at the north. Within bands of height 'band' the
# order runs across in alternate directions.
proc u_order {flops band} {
    set by_x [lsort -integer -index 2 $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lrange $by_x 0 [expr {$half - 1}]]
    set east [lrange $by_x $half end]
    return [concat [serpentine $west $band down] [serpentine $east $band up]]
}

# The same from the east end: west along the northern half, back east along the southern one
proc u_order_east {flops} {
    set by_y [lsort -integer -decreasing -index 3 $flops]
    set half [expr {[llength $by_y] / 2}]
    set north [lsort -integer -decreasing -index 2 [lrange $by_y 0 [expr {$half - 1}]]]
    set south [lsort -integer -index 2 [lrange $by_y $half end]]
    return [concat $north $south]
}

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

set band [expr {int($scan_band * [$block getDbUnitsPerMicron])}]
set chains {}
if {$level eq "dtb_thread"} {
    # Four vertical strips of equal flop counts, west to east, one chain each.
    set by_x [lsort -integer -index 2 $flops]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set first [expr {$chain * $total / $scan_chains}]
        set last [expr {($chain + 1) * $total / $scan_chains - 1}]
        lappend chains [u_order [lrange $by_x $first $last] $band]
    }
} else {
    # Both chains start and end at the east end. The first takes every fab_clk flop, then the
    # northern core_clk flops through a lockup latch; the second the southern ones.
    set fabric {}
    set core {}
    foreach flop $flops {
        if {[lindex $flop 4] eq $fabric_clock} {
            lappend fabric $flop
        } else {
            lappend core $flop
        }
    }
    set by_y [lsort -integer -decreasing -index 3 $core]
    set north_count [expr {$total / 2 - [llength $fabric]}]
    set north [lrange $by_y 0 [expr {$north_count - 1}]]
    set south [lrange $by_y $north_count end]
    lappend chains [concat [lsort -integer -decreasing -index 2 $fabric] [u_order_east $north]]
    lappend chains [u_order_east $south]
}

# A chain must not end on a synchronizer's first stage; its last two flops swap places then.
set index 0
foreach chain $chains {
    set last_name [[lindex $chain end 0] getName]
    if {[regexp $synchronizer_first_stage $last_name]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
        lset chains $index $chain
        puts "scan: chain $index would end on $last_name, moved one place in"
    }
    incr index
}

# The scan outputs are tied low in the RTL: the buffer from the tie, and the tie once it drives
# nothing else, go.
proc free_output_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set source NULL
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} {
                set source [$candidate getNet]
            }
        }
        odb::dbInst_destroy $inst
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
    set previous_flop ""
    set position 0
    foreach flop $chain {
        lassign $flop inst scan_input x y clock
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
        set previous_flop $inst
        incr position
    }
    set out_net [port_net "scan_out\[$port\]"]
    free_output_net $out_net
    # The last flop's QN may already drive logic, so a buffer joins it to the port net.
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $port has [llength $chain] flops"
    incr index
}
puts "scan: $lockups lockup latches"

global_connect
save_stage 3_3_stitch
