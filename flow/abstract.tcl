# Partition views for the top: LEF abstract and slow-corner timing model of the placed partition

source flow/open.tcl
read_db [file join $build 3_4_place.odb]

# The views are written from the SDC without its set_driving_cell lines: a driving cell on the
# clock port would be counted into every arc of the model.
set source [open $sdc]
set lines [split [read $source] "\n"]
close $source
set plain [file join $build views_sdc.sdc]
set target [open $plain w]
foreach line $lines {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $target $line
    }
}
close $target
set ::scan_enable_free 1
read_sdc $plain
set_layout_rules
estimate_parasitics -placement

file mkdir $views
write_abstract_lef -bloat_occupied_layers [file join $views dtb_thread.lef]
write_timing_model -library_name dtb_thread_ss [file join $views dtb_thread_ss.lib]
