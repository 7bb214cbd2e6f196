# Pins in a given order along one edge, alternating between layers, each on a track of its layer

proc expand_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set low -1
        set high -1
        regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> pattern low high
        set matched {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            if {$low >= 0} {
                regexp {\[(\d+)\]$} $name -> bit
                if {$bit < $low || $bit > $high} {
                    continue
                }
            }
            lappend matched $name
        }
        if {[llength $matched] == 0} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -command compare_bits $matched]
    }
    return $names
}

proc compare_bits {a b} {
    set base_a $a
    set base_b $b
    set bit_a -1
    set bit_b -1
    regexp {^(.*)\[(\d+)\]$} $a -> base_a bit_a
    regexp {^(.*)\[(\d+)\]$} $b -> base_b bit_b
    if {$base_a ne $base_b} {
        return [string compare $base_a $base_b]
    }
    return [expr {$bit_a - $bit_b}]
}

proc place_edge_pins {edge names start end layers} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set die [$block getDieArea]
    set count [llength $names]
    set step [expr {($end - $start) / $count}]

    # Two neighbours on one layer stand a whole step per layer apart; that must leave a track
    # free between them, or the router can't reach both.
    foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        set pitch [expr {double([$layer getPitch]) / $dbu}]
        set same_layer_step [expr {$step * [llength $layers]}]
        if {$same_layer_step < 2 * $pitch} {
            error [format "%d pins on the %s edge need %.3f um each on %s, more than the %.3f um span gives" \
                $count $edge [expr {2 * $pitch / [llength $layers]}] $layer_name [expr {$end - $start}]]
        }
    }

    set index 0
    foreach name $names {
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set layer [$tech findLayer $layer_name]
        set width [expr {double([$layer getWidth]) / $dbu}]
        set along [expr {$start + ($index + 0.5) * $step}]
        switch $edge {
            north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
            south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
            west  { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
        }
        if {$edge in {north south}} {
            set size [list $width $::pin_length]
        } else {
            set size [list $::pin_length $width]
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    return $step
}
