# Libraries by corner, the slow and fast scenes of the stages after placement, and their report

# The SRAM has a typical view only, which serves both scenes under the SDC's derate.
set sram_library [file join $platform lib NLDM fakeregfile_64x64.lib]

# The fast SIMPLE RVT library comes in two equal copies; the first is taken, as sign-off does.
proc corner_libraries {corner} {
    global platform
    set files {}
    foreach flavour {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set pattern asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*
            lappend files [lindex [lsort [glob [file join $platform lib NLDM $pattern]]] 0]
        }
    }
    return $files
}

# The partitions' timing views of a corner, at a level that holds partitions
proc corner_views {corner} {
    global views partition_master
    if {![info exists partition_master]} {
        return {}
    }
    return [list [file join $views ${partition_master}_[string tolower $corner].lib]]
}

# flow/open.tcl has read the slow libraries. A scene takes only the libraries named for it, so
# reading the fast ones into the same session leaves the slow scene as it was.
proc load_scenes {} {
    global sram_library
    set fast_libraries [concat [corner_libraries FF] [corner_views FF]]
    foreach file $fast_libraries {
        read_liberty $file
    }
    define_scene ss -liberty [concat [corner_libraries SS] [corner_views SS] $sram_library]
    define_scene ff -liberty [concat $fast_libraries $sram_library]
}

# mean of the early and late arrival of a clock's rising edge at a pin
proc pin_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Clock pins of the registers at the ends of port paths, as a dict, without SRAMs and partitions.
# Their clock must stay near the mean arrival that the port budgets count from. scan_en is left
# out, since it reaches every scan flop and is held low in the functional mode.
proc port_registers {} {
    set block [ord::get_db_block]
    set registers {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![[[$block findInst $name] getMaster] isBlock]} {
            dict set registers $name $pin
        }
    }
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ne "scan_en"} {
            lappend inputs $port
        }
    }
    set ends [concat \
        [lmap path [find_timing_paths -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
            get_property $path endpoint}] \
        [lmap path [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1] {
            get_property $path startpoint}]]
    set found {}
    foreach pin $ends {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $registers $name]} {
            dict set found [get_full_name [dict get $registers $name]] 1
        }
    }
    return $found
}

# The latest clock arrival inside a partition after its clock pin, from the max_clock_tree_path
# table of its view at the pin's slew
proc view_clock_delay {file pin slew} {
    global view_text
    if {![info exists view_text($file)]} {
        set channel [open $file]
        set view_text($file) [read $channel]
        close $channel
    }
    set text $view_text($file)
    set start [string first "pin(\"$pin\")" $text]
    set at [string first max_clock_tree_path $text $start]
    if {$start < 0 || $at < 0
            || ![regexp -start $at {cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"\)} $text -> template values]
            || ![regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]+)"\)} $text -> index]} {
        error "$file gives no clock tree delay for $pin"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    set low [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    set share [expr {($slew - $low) / ($high - $low)}]
    return [expr {[lindex $delays [expr {$i - 1}]] * (1 - $share) + [lindex $delays $i] * $share}]
}

# Worst setup and hold at each scene, each clock's latency and skew, the registers on port paths
# against the mean, the partitions' registers against the level's own, and the limits, in the
# log as lines that start with "timing:" and in full in reports/STAGE.timing.txt
proc report_corners {stage} {
    global build
    set report [file join $build reports $stage.timing.txt]
    close [open $report w]
    set ports [port_registers]
    foreach scene {ss ff} {
        foreach {side check} {max setup min hold} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
            set failing [llength [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1]]
            puts [format "timing: %s %s %s worst slack %.1f ps at %s, %d failing ends" $stage $scene $check \
                [get_property $path slack] [get_full_name [get_property $path endpoint]] $failing]
            report_checks -path_delay $side -scenes $scene -group_path_count 5 -format full_clock_expanded \
                -fields {slew cap fanout} >> $report
        }
        # The flush compare keeps 100 ps for the late change, which adds one tag to it.
        set compare_flops [get_cells -quiet {fl_tag_q* fl_slot_q* fl_valid_q* fl_replay_q*}]
        if {[llength $compare_flops]} {
            set path [lindex [find_timing_paths -path_delay max -scenes $scene -from $compare_flops] 0]
            puts [format "timing: %s %s flush compare worst setup slack %.1f ps at %s" $stage $scene \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set mean [mean_clock_arrival $name $scene]
            with_output_to_variable latency {report_clock_latency -scenes $scene -clock $name}
            if {[regexp {\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*\n} $latency -> early late]} {
                puts [format "timing: %s %s %s latency %.1f to %.1f ps at the clock pins, SRAMs and derates included; registers' mean %.1f" \
                    $stage $scene $name $early $late $mean]
            }
            with_output_to_variable skew {report_clock_skew -setup -scenes $scene -clock $name}
            if {[regexp {([-\d.]+)\s+setup skew} $skew -> value]} {
                puts [format "timing: %s %s %s skew %.1f ps (setup, uncertainty and gates included)" \
                    $stage $scene $name $value]
            }
            set file [open $report a]
            puts $file "$latency\n$skew"
            close $file
            set worst 0
            set count 0
            foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
                if {![dict exists $ports [get_full_name $pin]]} {
                    continue
                }
                set off [expr {[pin_arrival $pin $name $scene] - $mean}]
                if {abs($off) >= abs($worst)} {
                    set worst $off
                    set farthest [get_full_name $pin]
                }
                incr count
            }
            if {$count} {
                puts [format "timing: %s %s %s port registers up to %.1f ps from the mean, at %s (%d registers)" \
                    $stage $scene $name $worst $farthest $count]
            }
        }
        report_partition_clocks $stage $scene
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# At a level with partitions: their registers' clock, as the arrival at each partition's clock
# pin and the view's delay after it, against the level's own registers
proc report_partition_clocks {stage scene} {
    global partition_master clock_port
    if {![info exists partition_master]} {
        return
    }
    set view [lindex [corner_views [expr {$scene eq "ss" ? "SS" : "FF"}]] 0]
    set mean [mean_clock_arrival $clock_port $scene]
    set pins {}
    set registers {}
    foreach cell [get_cells -filter "ref_name == $partition_master"] {
        set pin [get_pins [get_full_name $cell]/$clock_port]
        set arrival [pin_arrival $pin $clock_port $scene]
        lappend pins $arrival
        lappend registers [expr {$arrival + [view_clock_delay $view $clock_port [get_property $pin slew_max_rise]]}]
    }
    set average [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts [format "timing: %s %s partitions' clock pins at %.1f to %.1f ps, their registers at %.1f to %.1f (mean %.1f), %.1f ps from the level's registers' mean %.1f" \
        $stage $scene [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $average \
        [expr {$average - $mean}] $mean]
}

# Parasitics of a stage's DEF from openroad's extraction, the one that sign-off reads. The
# router's own extraction spreads a wire's coupling along it; openroad's puts the coupling of each
# segment on its far node, which reads a long clock wire several ps later.
proc extract_stage {def spef} {
    global platform views level
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach flavour {R L SL} {
        lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    lappend lefs $platform/lef/fakeregfile_64x64.lef
    if {$level eq "dtb_top"} {
        lappend lefs $views/dtb_thread.lef
    }
    set ::env(EXTRACT_LEFS) $lefs
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    set ::env(EXTRACT_RULES) [file join $platform rcx_patterns.rules]
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
    exec $openroad -no_splash -no_init -threads $threads -exit flow/extract.tcl \
        > [file rootname $spef].extract.log 2>@1
    read_spef $spef
}
