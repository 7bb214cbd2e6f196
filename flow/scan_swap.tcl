# Scan flops: every flop becomes a scan flop with scan_en on SE; the chains are stitched after
# global placement

source flow/open.tcl
load_stage 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

set swapped 0
set muxed 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]

    if {[regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} $master_name -> base flavour]} {
        if {![dict exists $scan_flop_map $base]} {
            error "no scan twin for $master_name"
        }
        set scan_master [$db findMaster "[dict get $scan_flop_map $base]_$flavour"]
        if {$scan_master eq "NULL"} {
            error "no cell [dict get $scan_flop_map $base]_$flavour"
        }

        # The odb can't swap a master for one with more pins, so the flop is made anew under its
        # own name, on the same nets and in the same place, and the old one removed.
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        set orientation [$inst getOrient]
        lassign [$inst getLocation] x y
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        if {$status ni {NONE UNPLACED}} {
            $inst setOrient $orientation
            $inst setLocation $x $y
            $inst setPlacementStatus $status
        }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
        continue
    }

    # No scan flop has an asynchronous reset. These keep their cell and get a scan mux in front
    # of D (SE SI + !SE D), whose SI input the stitching connects. The inverter and its net get
    # different names: with one name for both, the extracted SPEF left the net's wires out.
    if {[string match DFFASR* $master_name]} {
        set name [$inst getName]
        set data [[$inst findITerm D] getNet]
        set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] "${name}_scan_inv"]
        set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_R] "${name}_scan_mux"]
        set enable_n [odb::dbNet_create $block "${name}_scan_en_n"]
        set mux_out [odb::dbNet_create $block "${name}_scan_d"]
        [$inverter findITerm A] connect $scan_enable
        [$inverter findITerm Y] connect $enable_n
        [$mux findITerm A1] connect $scan_enable
        [$mux findITerm B1] connect $enable_n
        [$mux findITerm B2] connect $data
        [$inst findITerm D] disconnect
        [$inst findITerm D] connect $mux_out
        [$mux findITerm Y] connect $mux_out
        incr muxed
        continue
    }

    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        error "[$inst getName] is a $master_name, which has no scan form"
    }
}
puts "scan: $swapped flops swapped, $muxed asynchronous flops given a scan mux"

global_connect
save_stage 3_1_scan
