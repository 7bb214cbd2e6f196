# Layout picture from a DEF: openroad -exit scripts/picture.tcl, with LEVEL, DEF and PICTURE set

set platform [file join $::env(FLOW_HOME) platforms asap7]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
if {$::env(LEVEL) eq "dtb_top"} {
    read_lef build/dtb_thread/views/dtb_thread.lef
}
read_def $::env(DEF)

# Only the layers in LAYERS (default M5 and M6, the partition's straps) are drawn over the
# cells: the rails, the dense pins and the top's wide straps would hide the placement. With
# ROUTES=1 the picture shows the routed signal and clock wires on every layer above M1 instead,
# without the supply nets and the fill cells, which would cover them.
set routes [expr {[info exists ::env(ROUTES)] && $::env(ROUTES)}]
if {$routes} {
    set shown {M2 M3 M4 M5 M6 M7 M8 M9}
} else {
    set shown [expr {[info exists ::env(LAYERS)] ? $::env(LAYERS) : "M5 M6"}]
}
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} {
    if {$layer ni $shown} {
        lappend options -display_option [list "Layers/$layer" false]
    }
}
if {$routes} {
    lappend options -display_option {"Nets/Power" false}
    lappend options -display_option {"Nets/Ground" false}
    lappend options -display_option {"Instances/Physical/Fill cell" false}
} else {
    lappend options -display_option {"Nets/Signal" false}
    lappend options -display_option {"Nets/Clock" false}
}

# The default size is the die at full resolution, which is too large to write.
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1200}]
save_image -width $width {*}$options $::env(PICTURE)
