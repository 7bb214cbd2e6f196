# Floorplan and scan targets of a placed level: openroad -exit scripts/check_floorplan.tcl, with
# LEVEL and DEF set (SETTINGS to check another settings file)

# targets
set target_utilization 53.0
set utilization_tolerance 2.0
set max_channel 10.0
set strip_aspect 4.0
set chain_count {dtb_thread 4 dtb_top 2}
set top_layer {dtb_thread M6 dtb_top M7}
set pin_edges {
    dtb_thread {north {enq_ occ_rows core_clk scan_} south {rpl_ fl_ ret_ rst_n}}
    dtb_top {north {dec_ core_clk core_rst_n} south {rpl_} west {fl_ ret_} east {ahb_ scan_ fab_clk fab_rst_n}}
}

set level $::env(LEVEL)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings/$level.tcl"}]
set platform [file join $::env(FLOW_HOME) platforms asap7]
set views [file join build dtb_thread views]
source $settings

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
if {$level eq "dtb_top"} {
    read_lef $views/dtb_thread.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc pass {message} {
    puts "ok: $message"
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
if {abs($die_w - $die_width) > 0.001 || abs($die_h - $die_height) > 0.001} {
    fail [format "die %.3f x %.3f um, settings give %.3f x %.3f" $die_w $die_h $die_width $die_height]
} else {
    pass [format "die %.3f x %.3f um as set" $die_w $die_h]
}

# utilization (cells, taps and macros over the core)
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    switch -glob [$master getType] {
        BLOCK* { set macro_area [expr {$macro_area + $area}] }
        CORE* - ENDCAP* { set cell_area [expr {$cell_area + $area}] }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$level eq "dtb_thread"} {
    # A placed design still lacks the clock tree, hold buffers and timing repair that the core
    # size allows for; the settings give their estimate.
    set still_to_come 0.0
    if {![string match "*6_final*" $::env(DEF)]} {
        dict for {item area} $growth_after_placement {
            set still_to_come [expr {$still_to_come + $area}]
        }
    }
    set expected [expr {100.0 * ($cell_area + $macro_area + $still_to_come) / $core_area}]
    set text [format "utilization %.1f%% now, %.1f%% expected at the final layout (target %.0f%% +- %.0f)" \
        $utilization $expected $target_utilization $utilization_tolerance]
    if {abs($expected - $target_utilization) > $utilization_tolerance} {
        fail $text
    } else {
        pass $text
    }
} else {
    pass [format "utilization %.1f%%" $utilization]
}

# pins by edge and layer
set before $failures
set edges [dict get $pin_edges $level]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected_edge ""
    dict for {edge prefixes} $edges {
        foreach prefix $prefixes {
            if {[string match "$prefix*" $name]} {
                set expected_edge $edge
            }
        }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "port $name has no pin"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set edge ""
            if {[$box yMax] == [$die yMax]} { set edge north }
            if {[$box yMin] == [$die yMin]} { set edge south }
            if {[$box xMin] == [$die xMin]} { set edge west }
            if {[$box xMax] == [$die xMax]} { set edge east }
            if {$expected_edge eq ""} {
                fail "port $name has no edge in the plan"
            } elseif {$edge ne $expected_edge} {
                fail "port $name is on the [expr {$edge eq "" ? "inside" : $edge}] edge, planned $expected_edge"
            }
            set vertical [expr {$edge in {north south}}]
            set direction [[$box getTechLayer] getDirection]
            if {($vertical && $direction ne "VERTICAL") || (!$vertical && $direction ne "HORIZONTAL")} {
                fail "port $name is on $layer, which does not run across the $edge edge"
            }
        }
    }
}
if {$failures == $before} {
    pass "[llength [$block getBTerms]] ports on their planned edges and layers"
}

# routing layers
set highest [dict get $top_layer $level]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
if {![regexp -- "-$highest\$" $signal_layers]} {
    fail "the flow routes $signal_layers, the level's signals end at $highest"
}
# signal wires of the DEF, if it is routed, and pins
set levels {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set levels [$layer getName] [$layer getRoutingLevel]
    }
}
set over 0
set source [open $::env(DEF)]
set in_nets 0
while {[gets $source line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW) (\S+)} $line -> layer] && [dict exists $levels $layer]} {
        if {[dict get $levels $layer] > $highest_level} {
            incr over
        }
    }
}
close $source
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $highest_level} {
                incr over
            }
        }
    }
}
if {$over} {
    fail "$over signal shapes above $highest"
} else {
    pass "signals up to $highest ($signal_layers in the flow)"
}

# SRAM columns: orientation, flush with the core edge, stacked at their pitch, one keep-out around each
if {$level eq "dtb_thread"} {
    set before $failures
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master && [regexp {(u_sram_\d+)\.} [$inst getName] -> wrapper]} {
            dict set srams $wrapper $inst
        }
    }
    # shortest pitch of whole tracks that leaves the gap, in database units
    set sram_height [[[ord::get_db] findMaster $sram_master] getHeight]
    set track_pitch [[$tech findLayer $sram_track_layer] getPitch]
    set sram_pitch [expr {($sram_height + round($sram_gap * $dbu) + $track_pitch - 1) / $track_pitch * $track_pitch}]
    set keepouts {}
    dict for {column wrappers} $sram_columns {
        set orientation [dict get $sram_orientation $column]
        set y [expr {round($sram_column_bottom * $dbu)}]
        set column_box {}
        foreach wrapper $wrappers {
            if {![dict exists $srams $wrapper]} {
                fail "no SRAM $wrapper"
                continue
            }
            set inst [dict get $srams $wrapper]
            set box [$inst getBBox]
            if {[$inst getOrient] ne $orientation} {
                fail "$wrapper is [$inst getOrient], the $column column is $orientation"
            }
            if {($column eq "west" && [$box xMin] != [$core xMin]) || ($column eq "east" && [$box xMax] != [$core xMax])} {
                fail "$wrapper is not flush with the core's $column edge"
            }
            if {[$box yMin] != $y} {
                fail [format "%s starts at y %.3f, its place in the column is %.3f" $wrapper [um [$box yMin]] [um $y]]
            }
            set y [expr {[$box yMin] + $sram_pitch}]
            if {$column_box eq ""} {
                set column_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                lset column_box 3 [$box yMax]
            }
        }
        set halo [expr {round($sram_halo * $dbu)}]
        lassign $column_box x0 y0 x1 y1
        lappend keepouts $column [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    }
    set intruders 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match BLOCK* [$master getType]]} {
            continue
        }
        set box [$inst getBBox]
        foreach {column keepout} $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                if {$intruders < 5} {
                    fail "[$inst getName] lies in the keep-out of the $column column"
                }
                incr intruders
            }
        }
    }
    if {$intruders > 5} {
        fail "[expr {$intruders - 5}] more cells in the keep-outs"
    }
    if {$failures == $before} {
        pass "SRAM columns as planned, no cell within $sram_halo um of them"
    }
}

# partitions: one row, one orientation, thread 0 at the west, narrow channels on the grid
if {$level eq "dtb_top"} {
    set before $failures
    set aspect [expr {$die_w / $die_h}]
    if {abs($aspect - $strip_aspect) > 0.01 * $strip_aspect} {
        fail [format "strip is %.2f:1, planned %.0f:1" $aspect $strip_aspect]
    } else {
        pass [format "strip %.2f x %.2f um, %.2f:1" $die_w $die_h $aspect]
    }
    set row {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master} {
            regexp {^u_thread_(\d+)$} [$inst getName] -> thread
            lappend row [list $thread $inst]
        }
    }
    set row [lsort -integer -index 0 $row]
    set previous ""
    foreach item $row {
        lassign $item thread inst
        set box [$inst getBBox]
        if {[$inst getOrient] ne "R0"} {
            fail "u_thread_$thread is [$inst getOrient], the partitions are R0"
        }
        if {$previous ne ""} {
            set channel [um [expr {[$box xMin] - [$previous xMax]}]]
            set pitch [um [expr {[$box xMin] - [$previous xMin]}]]
            if {[$box yMin] != [$previous yMin]} {
                fail "u_thread_$thread is out of the row"
            }
            if {$channel < 0 || $channel > $max_channel} {
                fail [format "channel west of u_thread_%d is %.3f um" $thread $channel]
            }
            if {abs($pitch - $partition_pitch) > 0.0005} {
                fail [format "u_thread_%d stands %.3f um from its neighbour, the pitch is %.3f" $thread $pitch $partition_pitch]
            }
        }
        set previous $box
    }
    foreach strap [list $m7_strap $m9_strap] {
        set ratio [expr {$partition_pitch / [dict get $strap pitch]}]
        if {abs($ratio - round($ratio)) > 1e-6} {
            fail "partition pitch $partition_pitch is no multiple of the strap pitch [dict get $strap pitch]"
        }
    }
    if {$failures == $before} {
        pass "[llength $row] partitions in one row, R0, pitch $partition_pitch um on the strap grid"
    }

    # an M7 pair of VDD and VSS over every SRAM column of every partition
    # the partition's own settings, read apart so that they don't replace the top's
    set reader [interp create]
    $reader eval {source flow/settings/dtb_thread.tcl}
    set thread_margin [$reader eval {set core_margin_x}]
    set thread_sram [$reader eval {set sram_master}]
    interp delete $reader
    set sram_width [um [[[ord::get_db] findMaster $thread_sram] getWidth]]
    set columns {}
    foreach item $row {
        set box [[lindex $item 1] getBBox]
        set west [expr {[um [$box xMin]] + $thread_margin}]
        set east [expr {[um [$box xMax]] - $thread_margin - $sram_width}]
        lappend columns [list u_thread_[lindex $item 0] west $west] [list u_thread_[lindex $item 0] east $east]
    }
    set before $failures
    foreach column $columns {
        lassign $column partition side x0
        set x1 [expr {$x0 + $sram_width}]
        foreach net_name {VDD VSS} {
            set found 0
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach shape [$swire getWires] {
                    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} {
                        continue
                    }
                    if {[um [$shape xMin]] >= $x0 && [um [$shape xMax]] <= $x1} {
                        set found 1
                    }
                }
            }
            if {!$found} {
                fail "no $net_name strap on M7 over the $side SRAM column of $partition"
            }
        }
    }
    if {$failures == $before} {
        pass "M7 straps of both rails over all [llength $columns] SRAM columns"
    }
}

# scan chains, traced from each scan_in through SI to scan_out
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            ICG* { set net [[$inst findITerm CLK] getNet] }
            BUF* - INV* - CKINV* { set net [[$inst findITerm A] getNet] }
            default { return "" }
        }
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" || [string match DFFASR* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set on_chains 0
foreach port $scan_ports {
    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    set length 0
    set last ""
    set net $out_net
    set seen {}
    set clocks {}
    # walk back from scan_out through QN to SI links, lockup latches and repair buffers
    while {1} {
        if {$net eq "NULL"} {
            fail "chain $port is open"
            break
        }
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$port\]"} {
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            fail "chain $port has an undriven link"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $seen [$inst getName]]} {
            fail "chain $port loops"
            break
        }
        dict set seen [$inst getName] 1
        if {[$inst findITerm SI] ne "NULL"} {
            if {$last eq ""} {
                set last [$inst getName]
            }
            lappend clocks [clock_port [$inst findITerm CLK]]
            incr length
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match DFFASR* $master]} {
            if {$last eq ""} {
                set last [$inst getName]
            }
            lappend clocks [clock_port [$inst findITerm CLK]]
            incr length
            set net [[[$block findInst "[$inst getName]_scan_mux"] findITerm A2] getNet]
        } elseif {[string match DLL* $master]} {
            lappend clocks lockup
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            # repair may buffer a link
            set net [[$inst findITerm A] getNet]
        } else {
            fail "chain $port passes through [$inst getName] ($master)"
            break
        }
    }
    lappend lengths $length
    incr on_chains $length
    if {$last ne "" && [regexp $synchronizer_first_stage $last]} {
        fail "chain $port ends on the synchronizer stage $last"
    }
    # a change of clock along the chain needs a lockup latch between the two
    set previous ""
    foreach clock $clocks {
        if {$clock eq "lockup"} {
            set previous ""
            continue
        }
        if {$previous ne "" && $clock ne $previous} {
            fail "chain $port passes from $clock to $previous without a lockup latch"
        }
        set previous $clock
    }
}
set wanted [dict get $chain_count $level]
if {[llength $lengths] != $wanted} {
    fail "[llength $lengths] chains, the level has $wanted"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
    fail "chain lengths $lengths differ by $spread flops"
}
if {$on_chains != $scan_flops} {
    fail "$on_chains of $scan_flops flops are on a chain"
}
if {$spread <= 1 && $on_chains == $scan_flops && [llength $lengths] == $wanted} {
    pass "$wanted chains of $lengths flops hold all $scan_flops flops"
}

if {$failures} {
    puts "check_floorplan: $level FAILED ($failures)"
    exit 1
}
puts "check_floorplan: $level passed"
exit 0
