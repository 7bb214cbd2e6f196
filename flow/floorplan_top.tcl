# Top floorplan: the strip, the row of partitions, pins by edge, taps and power grid

source flow/open.tcl
source flow/pins.tcl

read_verilog $netlist
link_design $level
read_constraints

# outline
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_layout_rules

# partitions
set block [ord::get_db_block]
set db [ord::get_db]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        if {![regexp {^u_thread_(\d+)$} [$inst getName] -> thread]} {
            error "partition [$inst getName] has no thread number"
        }
        dict set partitions $thread $inst
    }
}
if {[dict size $partitions] != $partition_count} {
    error "expected $partition_count partitions, found [dict size $partitions]"
}
for {set thread 0} {$thread < $partition_count} {incr thread} {
    set inst [dict get $partitions $thread]
    set x [expr {$partition_x + $thread * $partition_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

set middle [expr {$die_width / 2}]

# pins
foreach edge {north south} {
    set names [expand_ports [set pins_$edge]]
    set span [expr {ceil([llength $names] * $port_step / $pin_span_round) * $pin_span_round}]
    set step [place_edge_pins $edge $names [expr {$middle - $span / 2}] [expr {$middle + $span / 2}] $pin_layers_vertical]
    puts [format "pins: %d on the %s edge, %.3f um apart in a span of %.3f um" [llength $names] $edge $step $span]
}
foreach edge {west east} {
    set names [expand_ports [set pins_$edge]]
    set step [place_edge_pins $edge $names [expr {2 * $core_margin}] [expr {$die_height - 2 * $core_margin}] $pin_layers_horizontal]
    puts [format "pins: %d on the %s edge, %.3f um apart" [llength $names] $edge $step]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
        error "port [$bterm getName] has no edge"
    }
}

# Pin span ends
# The partitions' north and south pins stand in one span on each edge, and the wires from a span
# turn along the band at both of its ends. There global route found M2 and M4 full in the band
# rows next to the partition, among the cells of the return mux and the flush registers. The rows
# at each span end are kept from global placement (a soft blockage: the taps stay, and
# legalization may still use them), so that the turning wires find their tracks.
set master [$db findMaster $partition_master]
set spans {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set edge [expr {[$box yMin] == 0 ? "south" : ([$box yMax] == [$master getHeight] ? "north" : "")}]
            if {$edge ne ""} {
                if {![dict exists $spans $edge]} {
                    dict set spans $edge [list $x $x]
                }
                lassign [dict get $spans $edge] low high
                dict set spans $edge [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
            }
        }
    }
}
set dbu [$block getDbUnitsPerMicron]
set blockages 0
dict for {thread inst} $partitions {
    set box [$inst getBBox]
    dict for {edge span} $spans {
        if {$edge eq "south"} {
            set y1 [expr {[$box yMin] / double($dbu) - $span_end_depth}]
            set y2 [expr {[$box yMin] / double($dbu)}]
        } else {
            set y1 [expr {[$box yMax] / double($dbu)}]
            set y2 [expr {$y1 + $span_end_depth}]
        }
        foreach end $span {
            set x [expr {([$box xMin] + $end) / double($dbu)}]
            create_blockage -region [list [expr {$x - $span_end_width / 2}] $y1 [expr {$x + $span_end_width / 2}] $y2] -soft
            incr blockages
        }
    }
}
puts "blockages: $blockages at the ends of the partitions' pin spans, [dict get $spans south] and [dict get $spans north] from the west edge (dbu)"

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $partition_halo_x -halo_width_y $partition_halo_y

# port registers
# The decode register, the south register and the flush and retirement registers are placed
# beside their ports, in the ports' order, a few rows deep, and kept there. Their logic and the
# wires to the partitions are left to the placer.
set dbu [$block getDbUnitsPerMicron]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set core_left [expr {round($core_margin * $dbu)}]
set core_bottom [expr {round($core_margin * $dbu)}]
set core_rows [expr {round(($die_height - 2 * $core_margin) / $row_height)}]

# Each register goes to the first free place in its row at or after its port, stepping over
# taps and the registers already placed there.
set taken {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc free_place {row x width} {
    upvar taken taken
    set spans [expr {[dict exists $taken $row] ? [lsort -integer -index 0 [dict get $taken $row]] : {}}]
    foreach span $spans {
        lassign $span start end
        if {$x < $end && $x + $width > $start} {
            set x $end
        }
    }
    dict lappend taken $row [list $x [expr {$x + $width}]]
    return $x
}

foreach {edge prefix depth} $port_registers {
    set ordered {}
    set seen {}
    foreach bterm [$block getBTerms] {
        # the register behind the port, through up to four buffers or inverters
        set inst NULL
        set net [$bterm getNet]
        for {set hops 0} {$hops < 4 && $net ne "NULL" && $inst eq "NULL"} {incr hops} {
            set next NULL
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                set master [[$cell getMaster] getName]
                if {[string match "$prefix.*" [$cell getName]] && [regexp {^(DFF|SDF)} $master]} {
                    set inst $cell
                    break
                }
                if {[regexp {^(BUF|INV)} $master]} {
                    set other [expr {[$iterm isOutputSignal] ? "A" : "Y"}]
                    set next [[$cell findITerm $other] getNet]
                }
            }
            set net $next
        }
        if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set along [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        lappend ordered [list $along $inst]
    }
    set index 0
    foreach item [lsort -integer -index 0 $ordered] {
        lassign $item along inst
        set lane [expr {$index % $depth}]
        # room for the scan flop that replaces it
        set width [[$inst getMaster] getWidth]
        if {[regexp {^(DFFHQNx\d)_(\S+)$} [[$inst getMaster] getName] -> base flavour]} {
            set width [[[ord::get_db] findMaster "[dict get $scan_flop_map $base]_$flavour"] getWidth]
        }
        switch $edge {
            north {
                set x [expr {($along - $width / 2) / $site_step * $site_step}]
                set y [expr {round(($die_height - $core_margin) * $dbu) - ($lane + 1) * $row_step}]
            }
            south {
                set x [expr {($along - $width / 2) / $site_step * $site_step}]
                set y [expr {$core_bottom + $lane * $row_step}]
            }
            west {
                set x $core_left
                set row [expr {min(($along - $core_bottom) / $row_step, $core_rows - 1)}]
                set y [expr {$core_bottom + $row * $row_step}]
            }
        }
        set x [free_place $y $x $width]
        $inst setOrient [expr {(($y - $core_bottom) / $row_step) % 2 ? "MX" : "R0"}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr index
    }
    puts "registers: [llength $ordered] of $prefix beside the $edge ports"
}

# Each partition's reset register sits in the first row of the south band under the partition's
# rst_n pin. Left to the placer, partition 0's stood 180 um from its pin, and flat timing read
# 504 ps there against the budget of 500.
dict for {thread partition} $partitions {
    set register [$block findInst "u_reset_ctrl.partition_rst_n\[$thread\]\$_DFF_P_"]
    if {$register eq "NULL"} {
        error "no reset register for partition $thread"
    }
    set pin [[$partition findITerm rst_n] getBBox]
    set width [[$register getMaster] getWidth]
    if {[regexp {^(DFFHQNx\d)_(\S+)$} [[$register getMaster] getName] -> base flavour]} {
        set width [[[ord::get_db] findMaster "[dict get $scan_flop_map $base]_$flavour"] getWidth]
    }
    set x [expr {(([$pin xMin] + [$pin xMax]) / 2 - $width / 2) / $site_step * $site_step}]
    set y [expr {[[$partition getBBox] yMin] - round($partition_halo_y * $dbu) - $row_step}]
    set x [free_place $y $x $width]
    $register setOrient [expr {(($y - $core_bottom) / $row_step) % 2 ? "MX" : "R0"}]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
}
puts "registers: [dict size $partitions] partition resets under their rst_n pins"

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M7 pairs repeat on the partition pitch over six. The partition's SRAM columns stand flush
# with its core, and the pair over the west column lies as far west of that column's middle as
# the pair a whole number of pitches on lies east of the east column's middle (1.012 um at five
# pitches). A strap's offset is that of its centre line.
set reader [interp create]
$reader eval {source flow/settings/dtb_thread.tcl}
set thread_margin [$reader eval {set core_margin_x}]
set thread_sram [$reader eval {set sram_master}]
interp delete $reader
set sram_width [expr {double([[$db findMaster $thread_sram] getWidth]) / $dbu}]
set west_middle [expr {$thread_margin + $sram_width / 2}]
set east_middle [expr {$partition_width - $thread_margin - $sram_width / 2}]
set m7_pitch [dict get $m7_strap pitch]
set column_pitches [expr {round(($east_middle - $west_middle) / $m7_pitch)}]
set m7_pair_centre [format %.3f [expr {($west_middle + $east_middle - $column_pitches * $m7_pitch) / 2}]]
puts "power: M7 pair centred [format %.3f [expr {$west_middle - $m7_pair_centre}]] um west of the west SRAM column's middle"

set m7_width [dict get $m7_strap width]
set m7_first [expr {$partition_x + $m7_pair_centre - ($m7_width + [dict get $m7_strap spacing]) / 2}]
set m7_offset [expr {fmod($m7_first - $core_margin, $m7_pitch)}]
dict set m7_strap offset [format %.3f $m7_offset]
set m9_offset [expr {fmod($partition_x - $core_margin, [dict get $m9_strap pitch])}]
dict set m9_strap offset [format %.3f $m9_offset]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_options $m5_strap] -offset [dict get $m7_strap offset]
add_pdn_stripe -grid core -layer M6 {*}[dict_options $m6_strap]
add_pdn_stripe -grid core -layer M7 {*}[dict_options $m7_strap]
add_pdn_stripe -grid core -layer M8 {*}[dict_options $m8_strap]
add_pdn_stripe -grid core -layer M9 {*}[dict_options $m9_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Over each partition a pair is added half way between each two pairs of the core grid. The
# partitions' M6 supply pins are joined from every M7 strap that crosses them.
set m7_spacing [dict get $m7_strap spacing]
set m7_added [expr {$m7_pair_centre - ($m7_width + $m7_spacing) / 2 + $m7_pitch / 2}]
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset [format %.3f $m7_added]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
pdngen

save_stage 2_floorplan 1
