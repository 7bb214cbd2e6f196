# Late change on the routed partition
# A flush that names the row retiring in the same cycle must act from the new head. The retiring
# row's tag (head_tag) is compared with the flush tag, and the match clears any_hit and hit_inside
# and sets freed_hit, as the changed RTL has it:
#
#   retiring_hit = retire && (head_tag == fl_tag)
#   any_hit      = |hit && !retiring_hit
#   hit_inside   = |(hit & later_slot) && !retiring_hit
#   freed_hit    = (last_freed_valid && last_freed_tag == fl_tag) || retiring_hit
#
# The four nets kept by name since synthesis carry the old values. Each of the three outputs gets
# a gate right after its driver, so its loads and their wires stay as they are. Outline, pins,
# every placed cell and the clock tree are kept.

source flow/open.tcl
source flow/corners.tcl
load_scenes

set out $::env(ECO_BUILD)
file mkdir $out
read_db [file join $build 6_final.odb]
set ::clock_tree_built 1
read_constraints 1
set_layout_rules
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set db [ord::get_db]

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc register_output {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no register $name"
    }
    return [[$inst findITerm QN] getNet]
}

proc new_cell {master name} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "cannot create $name ($master)"
    }
    lappend ::eco_cells $cell
    return $cell
}

# Nets take names apart from the cells' names: a netlist reader refuses a cell that is named like
# a net.
proc new_net {name} {
    set net [odb::dbNet_create $::block net_$name]
    lappend ::touched $net
    return $net
}

# The kept nets are marked untouchable for repair, which would also refuse these connections.
proc connect {cell pin net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$cell findITerm $pin] connect $net
    $net setDoNotTouch $kept
    if {[lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
    }
}

set eco_cells {}
set touched {}

# Fill goes first, so that the new cells find room next to their drivers.
remove_fillers

# the registers on both sides of the compare
# Both tags come from QN pins, so the XNOR of the two inverted bits is their equality.
set width 12
set retire [find_net u_row_state.retire]
set equal {}
for {set bit 0} {$bit < $width} {incr bit} {
    set cell [new_cell XNOR2x1_ASAP7_75t_R eco_retiring_tag_equal_$bit]
    connect $cell A [register_output "u_row_state.head_tag\[$bit\]\$_DFF_P_"]
    connect $cell B [register_output "fl_tag_q\[$bit\]\$_DFF_P_"]
    set net [new_net eco_retiring_tag_equal_$bit]
    connect $cell Y $net
    lappend equal $net
}

# retiring_hit and its complement
set groups {}
for {set group 0} {$group < 3} {incr group} {
    set cell [new_cell AND4x1_ASAP7_75t_R eco_retiring_tag_group_$group]
    foreach pin {A B C D} net [lrange $equal [expr {4 * $group}] [expr {4 * $group + 3}]] {
        connect $cell $pin $net
    }
    set net [new_net eco_retiring_tag_group_$group]
    connect $cell Y $net
    lappend groups $net
}
set cell [new_cell AND4x1_ASAP7_75t_R eco_retiring_hit]
foreach pin {A B C} net $groups {
    connect $cell $pin $net
}
connect $cell D $retire
set retiring_hit [new_net eco_retiring_hit]
connect $cell Y $retiring_hit
set cell [new_cell INVx1_ASAP7_75t_R eco_retiring_hit_n]
connect $cell A $retiring_hit
set retiring_hit_n [new_net eco_retiring_hit_n]
connect $cell Y $retiring_hit_n

# A gate after the driver of a kept net: the driver moves to a new net, and the gate drives the
# kept net with all its loads.
proc gate_after_driver {name master other} {
    set net [find_net $name]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        error "$name has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set short [lindex [split $name .] end]
    set raw [new_net eco_${short}_frozen]
    $net setDoNotTouch 0
    $driver disconnect
    $net setDoNotTouch 1
    $driver connect $raw
    set cell [new_cell $master eco_$short]
    connect $cell A $raw
    connect $cell B $other
    connect $cell Y $net
}

gate_after_driver u_row_state.any_hit AND2x2_ASAP7_75t_R $retiring_hit_n
gate_after_driver u_row_state.hit_inside AND2x2_ASAP7_75t_R $retiring_hit_n
gate_after_driver u_row_state.freed_hit OR2x2_ASAP7_75t_R $retiring_hit
puts "eco: [llength $eco_cells] cells added, [llength $touched] nets touched"

# placement
# Each new cell starts at the mean of the cells that it connects to, and legalization moves only
# the new cells: every other cell is locked for it.
proc connected_mean {cell} {
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $cell && [$inst isPlaced]} {
                lassign [$inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The gates first take the place of the cells they read from, in the order of creation, so that
# the tree lands next to the tags and each gate next to its driver.
foreach cell $eco_cells {
    set location [connected_mean $cell]
    if {![llength $location]} {
        error "[$cell getName] connects to no placed cell"
    }
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach cell $eco_cells {
    lassign [$cell getLocation] x y
    puts [format "eco: %s at %.3f %.3f" [$cell getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# routing
# Only the touched nets lose their wires; the router's incremental mode routes them again
# between the wires that stay.
global_connect
global_route -start_incremental
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $out eco.drc.rpt] -verbose 1
if {[check_antennas -report_file [file join $out eco.antennas.txt]]} {
    error "antenna violations after the change; see [file join $out eco.antennas.txt]"
}

# fill and outputs, as the final stage writes them
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db [file join $out 6_final.odb]
write_def [file join $out 6_final.def]
write_verilog -remove_cells $fill_cells [file join $out 6_final.v]

# timing on extracted wires
set spef [file join $out 6_final.spef]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $spef
read_spef $spef
set build $out
file mkdir [file join $out reports]
report_corners eco
