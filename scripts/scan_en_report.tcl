# scan_en in shift mode from the hand-off views alone, in sta: its tree (loads by pin, buffers
# and inverters, depth), the latest arrival at a load, and the worst slack of its paths at one
# corner (setup at SS, hold at FF). It stops with an error where scan_en has no timed path.

set level $::env(LEVEL)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set sdc $::env(SDC)
set platform [file join $::env(FLOW_HOME) platforms asap7]
set views [file join $handoff lib]
if {$level eq "dtb_top"} {
    set partition_master dtb_thread
}
source flow/corners.tcl

suppress_msg 1212
foreach file [concat [corner_libraries $corner] [corner_views $corner] $sram_library] {
    read_liberty $file
}
read_verilog [file join $handoff netlist $level.v]
link_design $level
read_sdc $sdc
read_spef [file join $handoff spef $level.spef]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The tree: the endpoints that scan_en reaches (scan flops' and clock gates' SE pins, and at the
# top the partitions' scan_en pins), by cell family and pin, and the buffers and inverters on
# the way.
set scan_enable [get_ports scan_en]
set loads [get_fanout -flat -endpoints_only -from $scan_enable]
if {![llength $loads]} {
    error "scan_en reaches no load"
}
set repeaters 0
foreach cell [get_fanout -flat -only_cells -from $scan_enable] {
    if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
        incr repeaters
    }
}
set classes {}
foreach pin $loads {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    regsub {_ASAP7_75t_\w+$} $master {} family
    regsub {x\w*$} $family {} family
    dict incr classes "$family/[get_property $pin lib_pin_name]"
}
puts "scan-en: loads [llength $loads]"
dict for {class count} $classes {
    puts "scan-en: loads $class $count"
}
puts "scan-en: buffers and inverters $repeaters"

# worst slack of scan_en's paths, setup at the slow corner and hold at the fast one
set side [expr {$corner eq "FF" ? "min" : "max"}]
set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1000000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $ends]} {
    error "scan_en has no timed path"
}
set worst {}
set timed 0
foreach end $ends {
    set slack [get_property $end slack]
    if {$slack eq "" || $slack eq "INF"} {
        continue
    }
    incr timed
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name [get_property $end endpoint]]
    }
}
if {!$timed} {
    error "scan_en has no timed path"
}
puts [format "scan-en: %s paths %d, worst slack %.1f ps at %s" \
          [expr {$side eq "max" ? "setup" : "hold"}] $timed $worst $worst_pin]

# latest arrival at a load, at this corner, once the paths above have been timed
set latest {}
foreach pin $loads {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path ne "NULL"} {
        set arrival [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
    }
}
if {$latest eq ""} {
    error "no arrival of scan_en at its loads"
}
puts [format "scan-en: latest arrival %.1f ps at %s" $latest $latest_pin]
