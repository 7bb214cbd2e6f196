# What each input port of the top reaches through buffers and inverters, on the final layout,
# for the records: the settings' delay-cell inputs (port_delay_inputs) and the other decode,
# flush and retirement inputs. A port counts as register-only when every pin that it reaches is
# the D pin of a flop.

source flow/open.tcl
read_db [file join $build 6_final.odb]

proc port_loads {port} {
    set loads {}
    set nets [list [get_nets -of_objects $port]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend nets [get_nets -of_objects $output]
                }
            } else {
                lappend loads "[get_full_name $pin] ($master)"
            }
        }
    }
    return $loads
}

set others {dec_mask* dec_valid dec_thread* fl_valid* ret_valid ret_thread*}
foreach {group patterns} [list port_delay_inputs $port_delay_inputs other $others] {
    foreach pattern $patterns {
        set ports [get_ports $pattern]
        set register_only 0
        set example {}
        foreach port $ports {
            set logic [lsearch -all -inline -not -regexp [port_loads $port] {/D \((DFF|SDF)}]
            if {![llength $logic]} {
                incr register_only
            } elseif {$example eq ""} {
                set example "; [get_full_name $port] reaches [join [lrange $logic 0 1] {, }]"
            }
        }
        puts "fanout: $group $pattern: $register_only of [llength $ports] ports reach flop D pins alone$example"
    }
}
