# Spare cells for the late change, next to the flush compare loop

source flow/open.tcl
load_stage 3_2_gpl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The change feeds the retiring row's tag into the compare, so the spares go to the middle of the
# row state's cells as global placement left them.
set count 0
set x_sum 0.0
set y_sum 0.0
foreach inst [$block getInsts] {
    if {[regexp "^$spare_region_pattern" [$inst getName]]} {
        set box [$inst getBBox]
        set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
        set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
}
if {$count == 0} {
    error "no cell matches $spare_region_pattern"
}
set centre_x [expr {$x_sum / $count}]
set centre_y [expr {$y_sum / $count}]
puts [format "spares: compare loop of %d cells centred at (%.2f, %.2f)" $count \
    [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]

# Every input is tied low through one tie cell, and outputs are left open. Detailed placement
# puts each cell on the nearest free site. No spare flop is made: the change needs none, and a
# dont_touch flop would stop the clock tree builder.
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_tie]
set tie_net [odb::dbNet_create $block spare_tie_low]
[$tie findITerm L] connect $tie_net
$tie setLocation [expr {int($centre_x)}] [expr {int($centre_y)}]
$tie setPlacementStatus PLACED
set spares [list $tie]

set columns 6
set index 0
dict for {master_name number} $spare_cells {
    set master [$db findMaster $master_name]
    regexp {^([A-Z0-9]+x[0-9p]+)_} $master_name -> kind
    for {set copy 0} {$copy < $number} {incr copy} {
        set inst [odb::dbInst_create $block $master "spare_${kind}_$copy"]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        set column [expr {$index % $columns - $columns / 2}]
        set row [expr {$index / $columns - 2}]
        set x [expr {int($centre_x + $column * 1.5 * $dbu)}]
        set y [expr {int($centre_y + $row * 4 * $row_height * $dbu)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend spares $inst
        incr index
    }
}
foreach inst $spares {
    $inst setDoNotTouch 1
}
$tie_net setDoNotTouch 1
puts "spares: [expr {[llength $spares] - 1}] cells and one tie"

global_connect
save_stage 3_2_spare
