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
# clock port would be counted into every arc of the model. The on-chip variation derates are
# left out too, because the level that reads the view applies its own to the view's arcs; with
# them the partition's clock tree read 5% long at the top, twice derated. The SRAM's own derate
# stays, since it stands in for the corners that its view lacks. scan_en stays free, so that the
# model keeps the scan enable's checks for the top's shift mode.
set source [open constraints/$level.func.sdc]
set lines [split [read $source] "\n"]
close $source
set plain [file join $build views_$corner.sdc]
set target [open $plain w]
foreach line $lines {
    set line_text [string trim $line]
    if {[string match "set_driving_cell*" $line_text]} {
        continue
    }
    if {[string match "set_timing_derate*" $line_text] && ![string match "*get_lib_cells*" $line_text]} {
        continue
    }
    puts $target $line
}
close $target
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $plain

# Port budgets as plain delays, which the level above holds its paths to
file mkdir $out
if {$corner eq "ss"} {
    write_sdc -no_timestamp [file join $out ${level}_budgets.sdc]
}

set spef [file join $build views_$corner.spef]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $spef
read_spef $spef

file mkdir $out
set model [file join $out ${level}_$corner.lib]
write_timing_model -library_name ${level}_$corner $model

# Clock tree delay of the view
# The model gives the latest register (max_clock_tree_path) and the SRAMs, which are clocked well
# ahead of the registers (min_clock_tree_path). The clock tree of the level above balances its own
# registers against these, while port budgets count from the mean of the registers. Both tables
# are set to the registers' mean, keeping the max table's rise with the pin's slew, so that the
# tree above clocks this level's registers on average with its own.
set clock_port [lindex [get_property [lindex [all_clocks] 0] sources] 0]
set clock_pin [get_full_name $clock_port]
set mean [mean_clock_arrival [get_name [lindex [all_clocks] 0]]]
set channel [open $model]
set text [read $channel]
close $channel
set pin_at [string first "pin(\"$clock_pin\")" $text]
set max_at [string first "timing_type : max_clock_tree_path;" $text $pin_at]
set min_at [string first "timing_type : min_clock_tree_path;" $text $pin_at]
if {$pin_at < 0 || $max_at < 0 || $min_at < 0} {
    error "$model has no clock tree delay for $clock_pin"
}
set tables {}
foreach edge {cell_rise cell_fall} {
    if {![regexp -start $max_at "$edge\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]+)\"\\)" $text -> template values]} {
        error "$model: no $edge table of max_clock_tree_path"
    }
    set delays [split $values ,]
    set shift [expr {$mean - [lindex $delays 0]}]
    dict set tables $edge [join [lmap delay $delays {format %.2f [expr {$delay + $shift}]}] ,]
}
foreach at [lsort -integer -decreasing [list $max_at $min_at]] {
    foreach edge {cell_fall cell_rise} {
        set start [string first $edge $text $at]
        set open [string first "values(\"" $text $start]
        set close [string first "\")" $text $open]
        set text [string replace $text [expr {$open + 8}] [expr {$close - 1}] [dict get $tables $edge]]
    }
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
puts [format "views: %s clock tree delay set to the registers' mean, %.1f ps at %s" $corner $mean $clock_pin]
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers [file join $out $level.lef]
}
