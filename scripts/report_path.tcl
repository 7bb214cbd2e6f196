# The worst path from an input port to a pin of a routed level at the slow corner, on the flow's
# extracted wires of a stage, for the records. LEVEL, FROM (port), TO (pin), OUT (the report),
# and STAGE (default 5_hold).

source flow/open.tcl
source flow/corners.tcl
load_scenes
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_hold"}]
read_db [file join $build $stage.odb]
set ::clock_tree_built 1
read_constraints
read_spef [file join $build $stage.spef]

proc exact {name} {
    return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}
set from [get_ports [exact $::env(FROM)]]
set to [get_pins [exact $::env(TO)]]
set paths [find_timing_paths -path_delay max -scenes ss -from $from -to $to]
if {![llength $paths]} {
    error "no path from $::env(FROM) to $::env(TO)"
}
with_output_to_variable text {
    report_checks -path_delay max -scenes ss -from $from -to $to -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
}
set channel [open $::env(OUT) w]
puts -nonewline $channel $text
close $channel
puts [format "path: %s to %s, slack %.1f ps at SS, %s" $::env(FROM) $::env(TO) \
    [get_property [lindex $paths 0] slack] $stage]
