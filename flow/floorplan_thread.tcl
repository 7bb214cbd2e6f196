# Partition floorplan: outline, SRAM columns, pins by edge, taps and power grid

source flow/open.tcl
source flow/pins.tcl

read_verilog $netlist
link_design $level
read_constraints

# outline
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_layout_rules

# SRAM columns
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        regexp {(u_sram_\d+)\.} [$inst getName] -> wrapper
        dict set srams $wrapper $inst
    }
}
if {[dict size $srams] != 8} {
    error "expected 8 SRAMs, found [dict size $srams]"
}

set sram [[ord::get_db] findMaster $sram_master]
set dbu [$block getDbUnitsPerMicron]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set track_pitch [[[[ord::get_db] getTech] findLayer $sram_track_layer] getPitch]
set sram_pitch [expr {ceil(([$sram getHeight] + $sram_gap * $dbu) / $track_pitch) * $track_pitch / $dbu}]
dict for {column wrappers} $sram_columns {
    set orientation [dict get $sram_orientation $column]
    if {$column eq "west"} {
        set x $core_left
    } else {
        set x [expr {$core_right - $sram_width}]
    }
    set y $sram_column_bottom
    foreach wrapper $wrappers {
        set inst [dict get $srams $wrapper]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set y [expr {$y + $sram_pitch}]
    }
}
puts [format "srams: %s %.3f x %.3f um, columns from x %.3f and %.3f, %.3f um apart" $sram_master \
    $sram_width $sram_height $core_left [expr {$core_right - $sram_width}] $sram_pitch]

# pins
set span_start [expr {$core_left + $sram_width + $sram_halo}]
set span_end [expr {$core_right - $sram_width - $sram_halo}]
foreach edge {north south} {
    set names [expand_ports [set pins_$edge]]
    set step [place_edge_pins $edge $names $span_start $span_end $pin_layers_vertical]
    puts [format "pins: %d on the %s edge, %.3f um apart" [llength $names] $edge $step]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
        error "port [$bterm getName] has no edge"
    }
}

# taps
# The halo cuts the rows around each column: the SRAMs stand 0.08 um apart, so the cut is one keep-out around
# the whole column, and the rows beside it reach the core edge on the far side.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[dict_options $m6_strap] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The core straps on M5 cross the SRAMs, which block only M1 to M4; their M4 supply pins are
# joined from those straps.
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}
pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_floorplan 1
