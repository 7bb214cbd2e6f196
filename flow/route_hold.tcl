# Hold repair on the extracted wires of the routed level, and the new cells routed in place

source flow/open.tcl
source flow/corners.tcl
load_scenes
read_db [file join $build 5_route.odb]
set ::clock_tree_built 1
read_constraints 1
set_layout_rules
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

extract_stage [file join $build 5_route.def] [file join $build 5_hold_before.spef]
report_corners 5_hold_before_repair

if {[info exists partition_master]} {
    source flow/clock_trims.tcl
    report_corners 5_hold_trimmed
}

# Every placed cell is locked, so that legalization moves only the cells that the repair adds.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# The repair builds its delay from the level's hold cells alone where it names some: given the
# plain buffers as well, it took them for nine cells in ten, at a third of a delay cell's delay.
if {[info exists hold_cells]} {
    set plain_buffers [get_lib_cells -quiet {*/BUFx*}]
    set_dont_use $plain_buffers
    unset_dont_use $hold_cells
}
# Hold paths near the margin at each corner, by endpoint, for the record of what each new cell pads.
# A cell can also pad an end that met the margin until a cell on a shared path took its delay.
set missed {}
foreach scene {ss ff} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max [expr {$hold_margin + 30}] \
            -group_path_count 100000 -endpoint_path_count 1] {
        dict lappend missed [get_full_name [get_property $path endpoint]] [format "%s %.1f ps from %s" \
            $scene [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
}

# The input ports' own nets stay as they are, so that a hold cell goes after the port buffer, on
# the branch to the register that needs it, and never delays the port's other loads.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL"} {
        set_dont_touch [get_nets [$net getName]]
    }
}

# Only the ends under the margin are padded. By default the repair also pads every end that meets
# the margin by less than about 28 ps at the fast corner, which took 1,177 of the 1,258 cells of
# run 014 and the setup slack that they cost.
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -hold_missed_only \
    -skip_pin_swap -skip_cell_moves
if {[info exists hold_cells]} {
    unset_dont_use $plain_buffers
    set_dont_use $dont_use_cells
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# New and resized cells lose the wires of their nets, which the router then draws again between
# the wires that stay.
set added 0
set resized 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
if {[info exists clock_trim_rerouted]} {
    set touched [dict merge $touched $clock_trim_rerouted]
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "hold: $added cells added, $resized resized, [dict size $touched] nets routed again"

# Each new cell with the ends that it pads, through other new cells and buffers, and the hold path
# under the margin that forced it
proc padded_ends {inst} {
    set found {}
    set queue [list $inst]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net [[$current findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {$load eq $current || ![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {^(BUF|HB)} [[$load getMaster] getName]] && [$load findITerm Y] ne "NULL"} {
                lappend queue $load
            } else {
                lappend found [$iterm getName]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found [$bterm getName]
        }
    }
    return $found
}
set record [open [file join $build reports 5_hold.cells.txt] w]
foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]]} {
        continue
    }
    foreach end [padded_ends $inst] {
        set name [string map {\\ {}} $end]
        set cause [expr {[dict exists $missed $name] ? [join [dict get $missed $name] {; }] : "no path within 30 ps of the margin"}]
        puts $record "[$inst getName] [[$inst getMaster] getName] $name: $cause"
    }
}
close $record
global_connect
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $build reports 5_hold.drc.rpt] -verbose 1
if {[check_antennas -report_file [file join $build reports 5_hold.antennas.txt]]} {
    error "antenna violations after the hold repair; see reports/5_hold.antennas.txt"
}
save_stage 5_hold 1

extract_stage [file join $build 5_hold.def] [file join $build 5_hold.spef]
report_corners 5_hold
