# dtb_top layout settings, by stage

# libraries
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDF* ICG* DFFASR* HB*
}

# floorplan
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set partition_master dtb_thread
# Width and height come from the partition's abstract, which the top reads as well.
set partition_abstract [file join $views $partition_master.lef]
set channel [open $partition_abstract]
set abstract_text [read $channel]
close $channel
if {![regexp "MACRO $partition_master\n.*?SIZE (\\S+) BY (\\S+) ;" $abstract_text -> partition_width partition_height]} {
    error "$partition_abstract gives no size for $partition_master"
}

# Partition pitch
# The partitions stand in one row, thread 0 at the west, all R0. Their pitch is a whole number
# of the top's vertical strap pitches (M7 10.008 um, M9 20.016 um for each rail), so that every
# placement sees the same grid, and of 0.144 um, so that the partitions' M3 (0.036) and M5
# (0.048) pins land on the top's tracks in every placement. 60.048 um leaves a channel of
# 2.808 um, and the pad grid of 40 um drifts from the M9 straps by 0.032 um a pad, well within
# the 16 um pads.
set partition_pitch 60.048
set partition_count 8

# Bands
# Most wires cross a cut of the north band just inside partition 0 or 7: the broadcast of
# enq_mask, enq_tag and enq_uop (528), four enq_valid, the occupancy of four partitions (28),
# and the scan pins of the partitions passed on the way from the east end (32) with scan_en,
# 593 in all. The south band carries one return OR chain (532 bits of the stage registers),
# the flush and retirement fields of the seven partitions beyond partition 0 (7 x 17), the
# request, grant, unmatched-flush and empty-retirement wires of partition 0 (7) and rst_n, 659
# in all. M4 and M6 give 20.8 + 15.6 = 36.5 tracks a micron, 25.5 at 70% use, so the bands need
# 23.2 and 25.9 um, taken as 90 and 100 rows (24.3 and 27.0 um) with room for the return mux
# cells and the registers at the middle.
set north_band_rows 90
set south_band_rows 100
set core_margin 1.08

# Strip
# Height 1.08 + 27.0 + 128.25 + 24.3 + 1.08 = 181.71 um, so the 4:1 strip is 726.84 um long.
# The row of partitions (7 x 60.048 + 57.24 = 477.58 um) stands in the middle, so that the
# decode register at the north middle and the return register at the south middle are equally
# far from both ends of the row. That leaves 124.56 um at the west end for the flush and
# retirement registers and 124.70 um at the east end for the AHB-Lite registers, the counters
# and the crossings.
set die_height [expr {2 * $core_margin + ($south_band_rows + $north_band_rows) * $row_height + $partition_height}]
set die_width [expr {4 * $die_height}]
# The row's west end is rounded down to 0.144 um, on which the partitions' pins meet the top's
# tracks.
set partition_row [expr {($partition_count - 1) * $partition_pitch + $partition_width}]
set partition_x [format %.3f [expr {floor(($die_width - $partition_row) / 2 / 0.144 + 1e-6) * 0.144}]]
set partition_y [expr {$core_margin + $south_band_rows * $row_height}]
# The halo cuts the rows of the channels, which are too narrow for taps, and keeps the rows of
# the bands right up to the partitions.
set partition_halo_x [expr {$partition_pitch - $partition_width}]
set partition_halo_y 0.54

# Port registers
# The units that register ports sit right beside them, as the data flow has it: the decode
# register under the dec_ pins at the north middle, the south register over the rpl_ pins at the
# south middle, and the flush and retirement registers along the west edge. Each lies in the
# order of its ports, so many rows deep that neighbours in a row never overlap (ports 0.2 um
# apart, flops 1.35 um wide). The stall logic, the arbiter and the east end's units are left to
# the placer. Fences are not used: they shut out the other units' logic and crowded the bands.
set port_registers {
    north u_decode_in 8
    south u_replay_return 8
    west u_flush_dist 1
}

# Rows at the ends of the partitions' pin spans, in both bands, kept from global placement
set span_end_width 6.0
set span_end_depth 6.0

# pins
# decode and stall at the north middle over the decode register, with core_clk and core_rst_n
# between the two halves; replay at the south middle under the return register; flush and
# retirement on the west edge; AHB-Lite, fab_clk, fab_rst_n and scan on the east edge.
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4 M6}
set pin_length 0.3
# The north and south ports stand about port_step apart over their registers, which are eight
# rows deep, so that neighbours in a row (1.6 um apart) clear the 1.35 um scan flop. Each span is
# its edge's port count at that step, rounded up to whole 10 um: 110 um for 543 and 536 ports.
set port_step 0.2
set pin_span_round 10.0
set pins_north {
    dec_uop[0:255]
    dec_valid dec_thread dec_mask dec_tag core_clk core_rst_n dec_ready dec_stall
    dec_uop[256:511]
}
set pins_south {
    rpl_uop[0:255]
    rpl_valid rpl_thread rpl_mask rpl_first rpl_last rpl_tag rpl_slot
    rpl_uop[256:511]
}
set pins_west {
    fl_valid fl_replay fl_tag fl_slot ret_valid ret_thread
}
set pins_east {
    ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready
    ahb_hreadyout ahb_hresp ahb_hrdata fab_clk fab_rst_n scan_en scan_in scan_out
}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
# Rails and M5 and M6 straps feed the top's own cells, with an M6 pair in the first rows of each
# band next to the partitions. M7 straps on the partition pitch over six reach the partitions' M6
# pins, placed so that one pair lies over each SRAM column of every partition, and a partition
# grid adds a pair between each two of them over the partitions only, where M7 carries no
# signals; the bands keep their M7 tracks. M8 and M9 carry power alone, so their straps are as
# wide as the kit allows (2 um). M9 stays on 20.016 um for each rail under the feed pads, and M8
# comes every 10 um for each rail, so that every pad has two M8 straps of its rail under it.
#
# The static drop follows from the feed model. A partition draws about 70 mA, 15 mA for each of
# the 40 um pad cells over it. With 1.6 um M8 straps every 20 um and M9 straps fed only under
# the pads, an M8 strap between two pad rows drew its current through 10 to 14 um of M9 (2.5 to
# 3.5 ohm), and the mesh read 5 ohm a square each way: 19 to 21 mV over the partitions. M8 at
# 2 um every 10 um reads 2 ohm a square, M9 at 2 um 4 ohm, and M7 with the added pairs 3.7.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 10.008}
set m6_strap {width 0.288 spacing 0.096 pitch 10.85 offset 4.27}
set m7_strap {width 0.544 spacing 0.5 pitch 10.008}
set m8_strap {width 2.0 spacing 3.0 pitch 10.0 offset 2.0}
set m9_strap {width 2.0 spacing 8.008 pitch 20.016}
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set max_routing_layer M7
set routing_adjustment 0.25

# scan
set scan_chains 2
set scan_ports {32 33}
set scan_band 4.0
set scan_flop_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set fabric_clock fab_clk
set lockup_latch DLLx1_ASAP7_75t_R
set synchronizer_first_stage {u_.*sync.*\.meta}

# spare cells
# Clusters for later metal-only changes (flow/spares.tcl), one for each unit whose logic a change
# is likely to touch: the flush and retirement registers at the west end, the decode input stage
# with the stall logic in the north band, the arbiter and the south register in the south band,
# the counters, and the AHB-Lite registers with their crossings, whose spare registers run on
# fab_clk. The partitions' clearance covers the channels and twelve band rows above and below the
# row, where the broadcast, the return mux and the partition resets sit.
set spare_density 0.3
set spare_tie_group 10
set spare_tie TIELOx1_ASAP7_75t_R
set spare_macro_clearance {2.808 3.24}
set spare_fixed_clearance 1.0
set spare_clusters {
    flush {
        anchors {u_flush_dist.*}
        clock core_clk
        cells {
            NAND2x1_ASAP7_75t_L 3
            NOR2x1_ASAP7_75t_L 3
            INVx1_ASAP7_75t_L 3
            AND2x2_ASAP7_75t_L 2
            OR2x2_ASAP7_75t_L 2
            XNOR2x1_ASAP7_75t_L 2
            XOR2x1_ASAP7_75t_L 1
            AO21x1_ASAP7_75t_L 2
            AO22x1_ASAP7_75t_L 2
            BUFx2_ASAP7_75t_L 2
            SDFHx1_ASAP7_75t_R 2
            TIEHIx1_ASAP7_75t_R 1
        }
    }
    decode {
        anchors {u_decode_in.enq_valid* u_decode_in.drop* u_decode_in.stall_prev* u_decode_in.enq_mask* u_stall.*}
        clock core_clk
        cells {
            NAND2x1_ASAP7_75t_L 3
            NOR2x1_ASAP7_75t_L 3
            INVx1_ASAP7_75t_L 3
            AND2x2_ASAP7_75t_L 2
            OR2x2_ASAP7_75t_L 2
            XOR2x1_ASAP7_75t_L 2
            AO21x1_ASAP7_75t_L 2
            OA21x2_ASAP7_75t_L 2
            AO22x1_ASAP7_75t_L 2
            BUFx2_ASAP7_75t_L 2
            SDFHx1_ASAP7_75t_R 2
            TIEHIx1_ASAP7_75t_R 1
        }
    }
    return {
        anchors {u_replay_arb.* u_replay_return.rpl_valid* u_replay_return.rpl_first* u_replay_return.rpl_last*
            u_replay_return.rpl_thread* u_replay_return.rpl_mask*}
        clock core_clk
        cells {
            NAND2x1_ASAP7_75t_L 3
            NOR2x1_ASAP7_75t_L 3
            INVx1_ASAP7_75t_L 3
            AND2x2_ASAP7_75t_L 2
            OR2x2_ASAP7_75t_L 2
            AO21x1_ASAP7_75t_L 2
            OA21x2_ASAP7_75t_L 2
            AO22x1_ASAP7_75t_L 2
            AOI22x1_ASAP7_75t_L 2
            BUFx2_ASAP7_75t_L 2
            SDFHx1_ASAP7_75t_R 2
            TIEHIx1_ASAP7_75t_R 1
        }
    }
    counters {
        anchors {u_counters.*}
        clock core_clk
        cells {
            XOR2x1_ASAP7_75t_L 3
            AND2x2_ASAP7_75t_L 3
            NAND2x1_ASAP7_75t_L 2
            NOR2x1_ASAP7_75t_L 2
            OR2x2_ASAP7_75t_L 2
            INVx1_ASAP7_75t_L 2
            AO21x1_ASAP7_75t_L 2
            BUFx2_ASAP7_75t_L 2
            SDFHx1_ASAP7_75t_R 2
            TIEHIx1_ASAP7_75t_R 1
        }
    }
    fabric {
        anchors {u_ahb_regs.* u_config_cdc.*}
        clock fab_clk
        cells {
            AO22x1_ASAP7_75t_L 3
            NAND2x1_ASAP7_75t_L 2
            NOR2x1_ASAP7_75t_L 2
            INVx1_ASAP7_75t_L 2
            AND2x2_ASAP7_75t_L 2
            OR2x2_ASAP7_75t_L 2
            AO21x1_ASAP7_75t_L 2
            BUFx2_ASAP7_75t_L 2
            SDFHx1_ASAP7_75t_R 2
            TIEHIx1_ASAP7_75t_R 1
        }
    }
}

# global placement
set place_density 0.55

# placement repair
set setup_margin 0

# ports
# The decode, flush and retirement inputs end at registers right at their pins, and their
# minimum input delay is zero. With the clock's spread under the derates (about 45 ps at the
# fast corner between the reference register's early and a port register's late arrival), each
# needed about 40 ps of hold delay, which repair built from five or six buffers an input. Their
# port buffer is the kit's largest delay cell (35 to 40 ps at the fast corner) instead, on the
# data fields that go straight into their register and nowhere else. The valid, thread and
# retirement inputs, whose setup paths pass the drop and steering logic first, keep a plain
# buffer, and so does dec_mask, which feeds the drop rule's contiguity test as well as its
# register: the delay cell cost its drop path 110 ps at the slow corner.
set port_buffer BUFx2_ASAP7_75t_R
set port_delay_buffer HB4xp67_ASAP7_75t_R
set port_delay_inputs {dec_uop* dec_tag* fl_tag* fl_slot* fl_replay*}

# clock tree
# The partition's buffers and clock wire value. The partitions' clock pins stay on the tree,
# which clocks them ahead of the top's registers by the clock tree delay of their views. The skew
# target is twice the partition's level_skew (flow/clock_tree.tcl).
set clock_port core_clk
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set partition_clock_buffer BUFx12f_ASAP7_75t_SL
# Threshold voltages that the routed stage may give the clock buffers and gates, and the room to
# the bounds between the levels beyond which it looks no further (flow/clock_trims.tcl)
set clock_trims {R L SL}
set clock_trim_goal 15
# Drives that a partition's clock buffer may take in its place, which delay the partition further
# than its slowest threshold voltage
set partition_clock_sizes {BUFx12f BUFx10 BUFx8 BUFx6f}

# timing repair after the tree
# Only setup is repaired after the tree and at global route. Hold is repaired once, on the
# extracted wires of the routed top (stage 5_hold): the estimates after the tree and at global
# route put the registers 50 to 60 ps apart from where routing puts them, and unevenly so, and
# repair against them added 4,951 hold buffers, 3,136 of them at the decode register's inputs.
# Hold is aimed 15 ps past zero. The top needs 10 at sign-off, whose reading of the inputs' hold
# paths came 3.0 ps under the flow's (fl_slot[9], 9.2 against 12.2 ps), and the cells that the
# repair adds are routed after it.
set hold_margin 15
set hold_repair routed
set routed_stage 5_hold
# The two largest delay cells, which the libraries' list keeps from every other repair, serve the
# routed hold repair alone, so that one cell takes the place of two or three buffers. Given the
# smaller two and the plain buffers as well, the repair took those for nine cells in ten and
# added 3,057 of them; with these two alone it added 1,617.
set hold_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The routed hold repair keeps the setup slack that the top is to have at sign-off, 105 ps at SS,
# and the 8.4 ps by which sign-off read the top's worst setup path under the flow (fl_valid[4],
# 140.2 against 148.6 ps).
set hold_setup_margin 113

# global route
# The partition's adjustments left 110 tracks of overflow on M2 and M4 in the bands, one or two
# on each edge, which detailed routing cleared with no violation. M2 and M4 carry under a fifth of
# the demand here, so they keep fewer tracks back than in the partition: 0.4 and 0.15 left 60, and
# 0.3 and 0.1 left 11 to 18, each routed clean. With the soft blockages at the pin span ends and a
# full route after the repair, 16 remained, one track each, all at the M5 strap columns in the
# band rows next to the partitions: there the M2 to M5 via stacks of every rail already take M2
# and M4 tracks, which the flat reserve counts a second time. M2 and M4 keep 0.25 and 0.05 back.
set layer_adjustments {M2 0.25 M3 0.35 M4 0.05 M5 0.2 M6 0.1 M7 0.1}

# fill
set fill_cells {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
