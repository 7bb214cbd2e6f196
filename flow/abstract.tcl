# Views of a routed level: LEF abstract and the timing model of CORNER

set level $::env(LEVEL)
set corner $::env(CORNER)
set build [file join build $level]
if {[info exists ::env(LAYOUT_BUILD)]} {
    set build $::env(LAYOUT_BUILD)
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
set views [file join build dtb_thread views]
if {[info exists ::env(PARTITION_VIEWS)]} {
    set views $::env(PARTITION_VIEWS)
}
set out [file join $build views]
source [file join flow settings $level.tcl]
source flow/corners.tcl
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# Each corner's model comes from a session that has read only that corner's libraries: with
# several loaded, a fast model got the slow clock-to-output, which hides hold misses at the top.
read_db [file join $build 6_final.odb]
foreach file [concat [corner_libraries [string toupper $corner]] $sram_library [corner_views [string toupper $corner]]] {
    read_liberty $file
}

# The views are written from the SDC without its set_driving_cell lines: a driving cell on the
# clock port would be counted into every arc of the model. scan_en stays free, so that the
# model keeps the scan enable's checks for the top's shift mode.
set source [open constraints/$level.func.sdc]
set lines [split [read $source] "\n"]
close $source
set plain [file join $build views_$corner.sdc]
set target [open $plain w]
foreach line $lines {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $target $line
    }
}
close $target
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $plain

set spef [file join $build views_$corner.spef]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $spef
read_spef $spef

file mkdir $out
write_timing_model -library_name ${level}_$corner [file join $out ${level}_$corner.lib]
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers [file join $out $level.lef]
}
