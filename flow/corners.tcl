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

# flow/open.tcl has read the slow libraries. A scene takes only the libraries named for it, so
# reading the fast ones into the same session leaves the slow scene as it was.
proc load_scenes {} {
    global sram_library
    set fast_libraries [corner_libraries FF]
    foreach file $fast_libraries {
        read_liberty $file
    }
    define_scene ss -liberty [concat [corner_libraries SS] $sram_library]
    define_scene ff -liberty [concat $fast_libraries $sram_library]
}

# Worst setup and hold at each scene, the clock's latency and skew, and the limits, in the log
# as lines that start with "timing:" and in full in reports/STAGE.timing.txt
proc report_corners {stage} {
    global build clock_port
    set report [file join $build reports $stage.timing.txt]
    close [open $report w]
    foreach scene {ss ff} {
        foreach {side check} {max setup min hold} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] 0]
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
        with_output_to_variable latency {report_clock_latency -scenes $scene -clock $clock_port}
        if {[regexp {\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*\n} $latency -> early late]} {
            puts [format "timing: %s %s clock latency %.1f to %.1f ps at the clock pins, SRAMs and derates included; registers' mean %.1f" \
                $stage $scene $early $late [mean_clock_arrival $clock_port $scene]]
        }
        with_output_to_variable skew {report_clock_skew -setup -scenes $scene -clock $clock_port}
        if {[regexp {([-\d.]+)\s+setup skew} $skew -> value]} {
            puts [format "timing: %s %s clock skew %.1f ps (setup, uncertainty and gates included)" \
                $stage $scene $value]
        }
        set file [open $report a]
        puts $file "$latency\n$skew"
        close $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
