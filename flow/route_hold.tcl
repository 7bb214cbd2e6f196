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

set spef [file join $build 5_hold_before.spef]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $spef
read_spef $spef
report_corners 5_hold_before_repair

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
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_cell_moves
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
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "hold: $added cells added, $resized resized, [dict size $touched] nets routed again"
global_connect
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $build reports 5_hold.drc.rpt] -verbose 1
if {[check_antennas -report_file [file join $build reports 5_hold.antennas.txt]]} {
    error "antenna violations after the hold repair; see reports/5_hold.antennas.txt"
}
save_stage 5_hold 1

set spef [file join $build 5_hold.spef]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $spef
read_spef $spef
report_corners 5_hold
