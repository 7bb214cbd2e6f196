# Capacity and usage of every gcell and routing layer of a routed stage, one line per layer and row

source flow/open.tcl
read_db [file join $build $::env(STAGE).odb]

set grid [[ord::get_db_block] getGCellGrid]
if {$grid eq "NULL"} {
    error "$::env(STAGE) of $level holds no global route"
}
set tech [[ord::get_db] getTech]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set out [open $::env(OUT) w]
puts $out "gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}] dbu [[ord::get_db_block] getDbUnitsPerMicron]"

foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    for {set row 0} {$row < $rows} {incr row} {
        set capacity {}
        set usage {}
        for {set column 0} {$column < $columns} {incr column} {
            lappend capacity [$grid getCapacity $layer $column $row]
            lappend usage [$grid getUsage $layer $column $row]
        }
        if {[tcl::mathop::+ {*}$capacity] > 0} {
            puts $out "[$layer getName] capacity $row [join $capacity ,]"
            puts $out "[$layer getName] usage $row [join $usage ,]"
        }
    }
}
close $out
