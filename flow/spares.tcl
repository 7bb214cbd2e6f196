# Spare cells in clusters, among the logic that a later metal-only change is likely to touch

source flow/open.tcl
load_stage 3_2_gpl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set core [$block getCoreArea]

# areas kept clear
# Macros with their clearance (at the top this covers the channels and the band rows next to the
# partitions), placement blockages, and every cell that the floorplan fixed in place.
lassign $spare_macro_clearance clear_x clear_y
set clear_x [expr {round($clear_x * $dbu)}]
set clear_y [expr {round($clear_y * $dbu)}]
set fixed_clear [expr {round($spare_fixed_clearance * $dbu)}]
set kept {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend kept [list [expr {[$box xMin] - $clear_x}] [expr {[$box yMin] - $clear_y}] \
            [expr {[$box xMax] + $clear_x}] [expr {[$box yMax] + $clear_y}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![string match TAP* [$inst getName]]} {
        lappend kept [list [expr {[$box xMin] - $fixed_clear}] [expr {[$box yMin] - $fixed_clear}] \
            [expr {[$box xMax] + $fixed_clear}] [expr {[$box yMax] + $fixed_clear}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "spares: [llength $kept] areas kept clear"

proc is_clear {x1 y1 x2 y2} {
    global core kept
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
        return 0
    }
    foreach box $kept {
        lassign $box kx1 ky1 kx2 ky2
        if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
            return 0
        }
    }
    return 1
}

# The nearest clear footprint to a point, searched in rings of one micron
proc clear_place {x y width height} {
    global dbu site_step row_step core
    set step $dbu
    set reach [expr {max([$core dx], [$core dy])}]
    for {set ring 0} {$ring * $step <= $reach} {incr ring} {
        set best {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                if {max(abs($i), abs($j)) != $ring} {
                    continue
                }
                set x1 [expr {($x + $i * $step - $width / 2 - [$core xMin]) / $site_step * $site_step + [$core xMin]}]
                set y1 [expr {($y + $j * $step - $height / 2 - [$core yMin]) / $row_step * $row_step + [$core yMin]}]
                if {[is_clear $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}]]} {
                    set distance [expr {hypot($x1 + $width / 2 - $x, $y1 + $height / 2 - $y)}]
                    if {![llength $best] || $distance < [lindex $best 2]} {
                        set best [list $x1 $y1 $distance]
                    }
                }
            }
        }
        if {[llength $best]} {
            return $best
        }
    }
    error "no clear place for a spare cluster of [expr {$width / $dbu}] x [expr {$height / $dbu}] um"
}

# The centre of a cluster's anchors: registers by name, and the drivers of named nets
proc anchor_centre {patterns nets} {
    global block
    set anchors {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend anchors $inst
                break
            }
        }
    }
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "spares: no net $name"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend anchors [$iterm getInst]
            }
        }
    }
    if {![llength $anchors]} {
        error "spares: no anchor matches $patterns"
    }
    set x 0.0
    set y 0.0
    foreach inst $anchors {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {round($x / [llength $anchors])}] [expr {round($y / [llength $anchors])}] [llength $anchors]]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "spares: no net $name"
    }
    return $net
}

set scan_enable [find_net scan_en]
set tie_master [$db findMaster $spare_tie]
set total_cells 0
set total_area 0.0
set tie_nets {}

dict for {cluster spec} $spare_clusters {
    lassign [anchor_centre [dict get $spec anchors] [expr {[dict exists $spec nets] ? [dict get $spec nets] : {}}]] \
        anchor_x anchor_y anchor_count
    set clock_net [find_net [dict get $spec clock]]

    # Cell kinds are dealt out in turn, so that every part of the cluster has each kind near it.
    set queues {}
    dict for {master_name number} [dict get $spec cells] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        regexp {^([A-Za-z0-9]+)_ASAP7} $master_name -> kind
        set queue {}
        for {set copy 0} {$copy < $number} {incr copy} {
            lappend queue [list $master "spare_${cluster}_${kind}_$copy"]
        }
        lappend queues $queue
    }
    set order {}
    while {[llength $queues]} {
        set rest {}
        foreach queue $queues {
            lappend order [lindex $queue 0]
            if {[llength $queue] > 1} {
                lappend rest [lrange $queue 1 end]
            }
        }
        set queues $rest
    }

    # Each group of cells follows its own tie cell.
    set placed {}
    set group 0
    set area 0
    foreach item $order {
        if {[llength $placed] % ($spare_tie_group + 1) == 0} {
            lappend placed [list $tie_master "spare_${cluster}_tie_$group"]
            incr group
        }
        lappend placed $item
    }
    foreach item $placed {
        set master [lindex $item 0]
        incr area [expr {[$master getWidth] * $row_step}]
    }

    # footprint at the cluster's density, as square as the rows allow
    set footprint_area [expr {$area / $spare_density}]
    set width [expr {int(ceil(sqrt($footprint_area) / $site_step)) * $site_step}]
    set rows [expr {int(ceil($footprint_area / double($width) / $row_step))}]
    set height [expr {$rows * $row_step}]
    lassign [clear_place $anchor_x $anchor_y $width $height] left bottom distance
    lappend kept [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]

    # Cells go along the rows with their share of free sites after each.
    set x $left
    set y $bottom
    set tie_net NULL
    set gates 0
    set registers 0
    set tie_highs 0
    foreach item $placed {
        lassign $item master name
        set cell_width [$master getWidth]
        set advance [expr {int(ceil($cell_width / $spare_density / $site_step)) * $site_step}]
        if {$x + $cell_width > $left + $width} {
            set x $left
            incr y $row_step
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [expr {(($y - [$core yMin]) / $row_step) % 2 ? "MX" : "R0"}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $advance

        if {$master eq $tie_master} {
            set tie_net [odb::dbNet_create $block "${name}_low"]
            [$inst findITerm L] connect $tie_net
            lappend tie_nets $tie_net
            $inst setDoNotTouch 1
            continue
        }

        # A spare register is a scan flop on the cluster's clock, with its data tied low. Stitching
        # takes it into a chain like any other flop and gives it its scan input. The tree builder
        # and repair may size it, so it is left free.
        if {[$inst findITerm SI] ne "NULL"} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm D] connect $tie_net
            incr registers
            continue
        }

        # a gate: inputs tied low, outputs left open
        if {[string match TIEHI* [$master getName]]} {
            incr tie_highs
            $inst setDoNotTouch 1
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        $inst setDoNotTouch 1
        incr gates
    }
    set area_um2 [expr {$area / double($dbu * $dbu)}]
    puts [format "spares: %s, %d gates, %d registers, %d tie-high and %d tie-low cells (%.2f um2) in %.2f x %.2f um at (%.2f, %.2f), %.2f um from the centre of %d anchors" \
        $cluster $gates $registers $tie_highs $group $area_um2 [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
        [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$distance / $dbu}] $anchor_count]
    incr total_cells [llength $placed]
    set total_area [expr {$total_area + $area_um2}]
}
puts [format "spares: %d cells, %.2f um2 in all" $total_cells $total_area]

# Repair must neither buffer the tie nets nor take their loads.
foreach net $tie_nets {
    $net setDoNotTouch 1
}

global_connect
save_stage 3_2_spare
