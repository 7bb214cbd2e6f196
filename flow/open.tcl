# Libraries, settings and paths shared by every stage; run from the repository root

set level $::env(LEVEL)
set build [file join build $level]
set platform [file join $::env(FLOW_HOME) platforms asap7]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/synth/$level.v"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.func.sdc"}]
set views [file join build dtb_thread views]
file mkdir $build/logs $build/reports

source [file join flow settings $level.tcl]

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
if {$level eq "dtb_top"} {
    read_lef $views/dtb_thread.lef
}

# slow corner
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] {
            read_liberty $file
        }
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
if {$level eq "dtb_top"} {
    read_liberty $views/dtb_thread_ss.lib
}

# Repair and placement keep to the cells that synthesis was allowed, and never add a sequential
# cell, a clock gate or a hold buffer of the HB family on their own.
set_dont_use $dont_use_cells

proc load_stage {stage} {
    global build
    read_db [file join $build $stage.odb]
    read_constraints
    set_layout_rules
}

# The functional SDC. Placement repairs setup alone, which the shift paths never need at the
# functional period, so it reads the SDC as sign-off does, with scan_en held low; a stage that
# repairs hold passes 1 to leave scan_en free, so that the shift paths are repaired too.
#
# The top then takes the partitions' input budgets, for the flow alone. Sign-off times the top
# through the partitions' views, whose setup checks at the pins leave the top more than the
# budgets give it, so the flow holds the top's paths into the partitions to the budgets, less the
# bound on the skew between the levels' registers. The budgets are the partition's SDC as its
# views stage wrote it, and the bound is the partition's level_skew. Scan inputs are timed by the
# top's own budgets. The top's sign-off constraints stay as they are, and flat timing checks the
# budgets.
proc read_constraints {{scan_enable_free 0}} {
    global level views
    if {$scan_enable_free} {
        set ::scan_enable_free 1
    }
    read_sdc $::sdc
    if {$level ne "dtb_top"} {
        return
    }

    set bound [level_skew]
    set channel [open [file join $views dtb_thread_budgets.sdc]]
    set budgets {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_input_delay ([-\d.]+) .*-max .*\[get_ports \{(.+)\}\]$} $line -> budget port]
                && ![string match scan_* $port]} {
            dict lappend budgets $budget $port
        }
    }
    close $channel
    if {![dict size $budgets]} {
        error "[file join $views dtb_thread_budgets.sdc] gives no input budgets"
    }
    dict for {budget ports} $budgets {
        set pins [get_pins [lmap port $ports {string cat u_thread_*/ $port}]]
        set_max_delay -ignore_clock_latency [expr {$budget - $bound}] -to $pins
    }
}

# bound on the skew between the levels, from the partition's SDC
proc level_skew {{name level_skew}} {
    set channel [open constraints/dtb_thread.func.sdc]
    set found [regexp -line "^set $name (\[0-9.\]+)\$" [read $channel] -> bound]
    close $channel
    if {!$found} {
        error "constraints/dtb_thread.func.sdc sets no $name"
    }
    return $bound
}

# wire values and routing layers, after the design is read
proc set_layout_rules {} {
    global platform signal_layers clock_layers routing_adjustment
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
}

proc save_stage {stage {def 0}} {
    global build
    write_db [file join $build $stage.odb]
    if {$def} {
        write_def [file join $build $stage.def]
    }
}

# {width 0.12 pitch 4} to -width 0.12 -pitch 4
proc dict_options {values} {
    set options {}
    dict for {key value} $values {
        lappend options -$key $value
    }
    return $options
}
