# Late change on the routed partition, in metal alone, on its spare cells
# A flush that names the row retiring in the same cycle must act from the new head. The retiring
# row's tag (head_tag) is compared with the flush tag, and the match clears any_hit and hit_inside
# and sets freed_hit, as the changed RTL has it:
#
#   retiring_hit = retire && (head_tag == fl_tag)
#   any_hit      = |hit && !retiring_hit
#   hit_inside   = |(hit & later_slot) && !retiring_hit
#   freed_hit    = (last_freed_valid && last_freed_tag == fl_tag) || retiring_hit
#
# The four nets kept by name since synthesis carry the old values. Each gate of the change takes
# the nearest free spare of its kind, and each of the three outputs gets its gate right after its
# driver, so its loads stay as they are. No cell is added, moved, resized or removed, and the fill
# stays: only the wires of the nets that change are drawn again. Where no spare of a kind is
# left, the script stops.

source flow/open.tcl
source flow/corners.tcl
load_scenes

set out $::env(ECO_BUILD)
file mkdir $out
read_db [file join $build 6_final.odb]
set ::clock_tree_built 1
read_constraints 1
set_layout_rules
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc register_output {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no register $name"
    }
    return [[$inst findITerm QN] getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# free spares
# A spare is free while its output drives no net. For the stopping case a kind can be taken out
# of the database first (ECO_REMOVE_SPARES, a master pattern such as XNOR2*).
set free {}
set removed 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[info exists ::env(ECO_REMOVE_SPARES)] && [string match $::env(ECO_REMOVE_SPARES) $master]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                $net setDoNotTouch 0
                $iterm disconnect
                $net setDoNotTouch 1
            }
        }
        odb::dbInst_destroy $inst
        incr removed
        continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} {
        dict lappend free [regsub {x[0-9p]+_ASAP7.*$} $master ""] $inst
    }
}
if {$removed} {
    puts "eco: $removed spares of $::env(ECO_REMOVE_SPARES) taken out for the stopping case"
}
puts "eco: free spares [join [lmap {kind cells} $free {list $kind [llength $cells]}] {, }]"

# The nearest free spare of a kind to the cells that a gate joins, taken from the free list
set used {}
set touched {}
proc take_spare {gate kind joined} {
    global free used
    if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
        error "eco: no free $kind spare for $gate"
    }
    set x 0.0
    set y 0.0
    foreach inst $joined {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    set x [expr {$x / [llength $joined]}]
    set y [expr {$y / [llength $joined]}]
    set best ""
    foreach inst [dict get $free $kind] {
        lassign [centre $inst] cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set rest [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    dict set free $kind $rest
    lappend used [list $gate $best $best_distance]
    return $best
}

# Spares, tie nets and the kept nets are marked untouchable for repair, which would also refuse
# these connections.
proc connect {cell pin net} {
    set iterm [$cell findITerm $pin]
    set old [$iterm getNet]
    set kept_cell [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    foreach other [list $old $net] {
        if {$other ne "NULL"} {
            set kept($other) [$other isDoNotTouch]
            $other setDoNotTouch 0
            if {[lsearch -exact $::touched $other] < 0} {
                lappend ::touched $other
            }
        }
    }
    $iterm connect $net
    foreach other [array names kept] {
        $other setDoNotTouch $kept($other)
    }
    $cell setDoNotTouch $kept_cell
}

# Nets take names apart from the cells' names: a netlist reader refuses a cell that is named like
# a net.
proc new_net {name} {
    set net [odb::dbNet_create $::block net_$name]
    lappend ::touched $net
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driver"
}

# wiring before the change, by layer, for the record
proc wire_lengths {nets} {
    set lengths {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        foreach {layer length} [wire_layers $wire] {
            dict incr lengths $layer $length
        }
    }
    return $lengths
}

proc wire_layers {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set lengths {}
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            set layer [[$decoder getLayer] getName]
            if {[llength $last]} {
                dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            dict incr lengths [[$decoder getLayer] getName] 0
        }
    }
    return $lengths
}

# retiring_hit
# Both tags come from QN pins, so the XNOR of the two inverted bits is their equality.
set width 12
set retire [find_net u_row_state.retire]
set equal {}
set equal_cells {}
for {set bit 0} {$bit < $width} {incr bit} {
    set head [register_output "u_row_state.head_tag\[$bit\]\$_DFF_P_"]
    set flush [register_output "fl_tag_q\[$bit\]\$_DFF_P_"]
    set gate eco_retiring_tag_equal_$bit
    set cell [take_spare $gate XNOR2 [list [driver_of $head] [driver_of $flush]]]
    connect $cell A $head
    connect $cell B $flush
    set net [new_net $gate]
    connect $cell Y $net
    lappend equal $net
    lappend equal_cells $cell
}

set groups {}
set group_cells {}
for {set group 0} {$group < 3} {incr group} {
    set gate eco_retiring_tag_group_$group
    set cell [take_spare $gate AND4 [lrange $equal_cells [expr {4 * $group}] [expr {4 * $group + 3}]]]
    foreach pin {A B C D} net [lrange $equal [expr {4 * $group}] [expr {4 * $group + 3}]] {
        connect $cell $pin $net
    }
    set net [new_net $gate]
    connect $cell Y $net
    lappend groups $net
    lappend group_cells $cell
}
set hit_cell [take_spare eco_retiring_hit AND4 [list {*}$group_cells [driver_of $retire]]]
foreach pin {A B C} net $groups {
    connect $hit_cell $pin $net
}
connect $hit_cell D $retire
set retiring_hit [new_net eco_retiring_hit]
connect $hit_cell Y $retiring_hit
set inverter [take_spare eco_retiring_hit_n INV [list $hit_cell]]
connect $inverter A $retiring_hit
set retiring_hit_n [new_net eco_retiring_hit_n]
connect $inverter Y $retiring_hit_n

# A gate after the driver of a kept net: the driver moves to a new net, and the gate drives the
# kept net with all its loads. The gate goes nearest to the driver, its loads and its other input.
proc gate_after_driver {name kind other other_cell} {
    set net [find_net $name]
    set driver [driver_of $net]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    set short [lindex [split $name .] end]
    set cell [take_spare eco_$short $kind [list $driver $driver {*}$loads $other_cell]]
    set raw [new_net eco_${short}_frozen]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            connect $driver [[$iterm getMTerm] getName] $raw
        }
    }
    connect $cell A $raw
    connect $cell B $other
    connect $cell Y $net
}

gate_after_driver u_row_state.any_hit AND2 $retiring_hit_n $inverter
gate_after_driver u_row_state.hit_inside AND2 $retiring_hit_n $inverter
gate_after_driver u_row_state.freed_hit OR2 $retiring_hit $hit_cell

# freed cells
# A cell that the change leaves without loads is tied low at the nearest tie cell and becomes a
# spare. This change frees none.
set ties {}
foreach inst [$block getInsts] {
    if {[string match spare_*_tie_* [$inst getName]]} {
        lappend ties $inst
    }
}
set freed 0
foreach net $touched {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]] || ![$iterm isOutputSignal]
                || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            continue
        }
        lassign [centre $inst] x y
        set nearest [lindex [lsort -real -index 0 [lmap tie $ties {
            lassign [centre $tie] tx ty
            list [expr {hypot($tx - $x, $ty - $y)}] $tie
        }]] 0 1]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                connect $inst [[$input getMTerm] getName] [[$nearest findITerm L] getNet]
            }
        }
        $inst setDoNotTouch 1
        incr freed
        puts "eco: [$inst getName] freed, tied at [$nearest getName]"
    }
}
puts "eco: $freed cells freed"

foreach item $used {
    lassign $item gate cell distance
    lassign [centre $cell] x y
    puts [format "eco: %s on %s (%s) at %.3f %.3f, %.2f um from the cells it joins" $gate [$cell getName] \
        [[$cell getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / $dbu}]]
}
puts "eco: [llength $used] spares used, [llength $touched] nets touched"
puts "eco: free spares left [join [lmap {kind cells} $free {list $kind [llength $cells]}] {, }]"

# routing
# Only the touched nets lose their wires; the router's incremental mode routes them again
# between the wires that stay.
set before [wire_lengths $touched]
global_connect
global_route -start_incremental
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $out eco.drc.rpt] -verbose 1
if {[check_antennas -report_file [file join $out eco.antennas.txt]]} {
    error "antenna violations after the change; see [file join $out eco.antennas.txt]"
}
set after [wire_lengths $touched]
foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : 0}]
    set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : 0}]
    puts [format "eco: %s wire on the touched nets %.2f um before, %.2f um after" $layer \
        [expr {$old / double($dbu)}] [expr {$new / double($dbu)}]]
}

# outputs, as the final stage writes them
global_connect
check_placement -verbose
write_db [file join $out 6_final.odb]
write_def [file join $out 6_final.def]
write_verilog -remove_cells $fill_cells [file join $out 6_final.v]

# timing on extracted wires
set spef [file join $out 6_final.spef]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $spef
read_spef $spef
set build $out
file mkdir [file join $out reports]
report_corners eco
