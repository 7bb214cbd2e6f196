# dtb_thread layout settings, by stage

# libraries
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDF* ICG* DFFASR* HB*
}

# floorplan
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27

# The core is sized for 53% at the final layout (cells, taps and SRAMs over the core area). From
# the synthesized netlist (8,686 cells with 2,191 flops) and the placed design, in um2:
#
#   synthesized cells, by their LEF sizes                      1,310
#   scan swap, 2,191 flops x 0.073 (DFFHQNx1 to SDFHx1)          160
#   repair at placement, tie cells and spares (measured)          65
#   clock tree, about 120 buffers                                 20
#   hold buffers, 8 SRAMs x 78 inputs x 5 BUFx2 x 0.073          228
#   timing repair after the tree, 5% of the logic                 75
#   taps (1,190, measured)                                        35
#   SRAMs, 8 x 8.36 x 28                                       1,873
#   total                                                      3,766
#
# so the core needs 3,766 / 0.53 = 7,106 um2. The width is bounded by the top's partition pitch
# of 60.048 um and the 10 um channel rule, so the die is 50 to 60 um wide, and the 557 south pins
# need a middle span of at least 27 um between the column keep-outs (two M5 pitches between
# neighbours on one layer). A core of 1,044 sites (56.376 um, die 57.24 um) leaves a channel of
# 2.808 um for the top's wires between its bands. Its columns stand 48.016 um apart, 2.024 um
# short of five of the top's M7 pitches (10.008 um), so one M7 pair lies inside both columns,
# 1 um from the middle of each, in every placement. The height is then 7,106 / 56.376 = 126.05
# um, or 467 rows (126.09 um, 53.0%), above the 116 um that a column of four SRAMs with its
# keep-out needs.
set core_sites 1044
set core_rows 467
set core_margin_x 0.432
set core_margin_y 1.08
set die_width [expr {$core_sites * $site_width + 2 * $core_margin_x}]
set die_height [expr {$core_rows * $row_height + 2 * $core_margin_y}]
set target_utilization 53.0
# the part of the estimate that comes after placement, in um2
set growth_after_placement {clock_tree 20 hold 228 timing 75}

# SRAM columns, from south to north
# Slots 0 and 1 feed replay lanes 0 and 1, whose pins are in the west half of the south edge, so
# their SRAMs form the west column, and slots 2 and 3 the east column. The write data comes from
# the enqueue register in the same half. In each column the slot that more lanes read (slot 1 of
# lanes 0 and 1, slot 3 of all four) stands at the south end, next to the alignment.
set sram_master fakeregfile_64x64
set sram_columns {
    west {u_sram_2 u_sram_3 u_sram_0 u_sram_1}
    east {u_sram_6 u_sram_7 u_sram_4 u_sram_5}
}
set sram_orientation {west MY east R0}
set sram_halo 2.0
# Column bottom edge in die coordinates, on a multiple of 2.16 um, where rows (0.27 from a core
# edge at 1.08) and M4 tracks (0.048) meet, so that the SRAMs' M4 pins lie on tracks. This
# centres the column in the core within a row or two.
set sram_column_bottom 8.64
# The SRAMs of a column stand on the shortest pitch that is a whole number of M4 tracks and
# leaves at least sram_gap between them, the spacing that wide M4 needs between the SRAMs'
# obstructions: 28.08 um for the 28 um macro. Abutted at 28 um, two of each column lay a third of
# a track off, and the router found no access to their off-track M4 pins.
set sram_track_layer M4
set sram_gap 0.072

# pins
# The pins use the middle span, between the keep-outs of the two columns. North: the enqueue
# register under its pins, bit 0 at the west, with occupancy between the two halves. core_clk
# is there too, because the top's clock enters at the north middle and runs along the north
# band. The scan pins are on the north edge because the top's scan ports are at its east end
# and the north band carries fewer wires than the south one, and each chain runs from the
# north edge down and back. South: the replay stage register over its pins in the same order,
# and the flush, retirement, request and grant pins at the middle, next to the row state and the
# compare loop. rst_n is with them, because the row state, the replay sequencer and the stage
# register are what it resets, and the top's reset register for the partition sits in the
# south band with the flush wires.
set pin_layers_vertical {M3 M5}
set pin_length 0.3
set pins_north {
    enq_uop[0:255]
    enq_valid enq_mask enq_tag occ_rows core_clk scan_en scan_in scan_out
    enq_uop[256:511]
}
set pins_south {
    rpl_uop[0:255]
    rpl_first rpl_last rpl_mask rpl_tag rpl_slot rpl_req rpl_more rpl_first_new rpl_empty rpl_gnt
    fl_valid fl_replay fl_tag fl_slot ret_valid fl_nomatch ret_empty rst_n
    rpl_uop[256:511]
}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
# M1 rails doubled on M2 along the rows, M5 straps on a 4 um pitch so that each SRAM (8.36 um
# wide) gets at least two pairs over its M4 supply pins in both columns alike, and M6 straps as
# the partition's supply pins for the top's M7.
# The static analysis feeds each SRAM at the middle of its M4 pins, and a 0.096 um M4 pin has
# about 5 ohm per um. With a strap pair 0.9 um from the middle the drop read 0.80% against the
# partition's 0.8%, so the offset puts a pair over the middle of every SRAM: the column middles
# are 4.18 and 52.196 um from the core's west edge, 12 pitches and 16 nm apart.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 4.0 offset 0.024}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set max_routing_layer M6
set routing_adjustment 0.25

# scan
set scan_chains 4
set scan_flop_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set scan_ports {0 1 2 3}
set scan_band 4.0
set lockup_latch DLLx1_ASAP7_75t_R
set synchronizer_first_stage {u_.*sync.*\.meta}

# global placement
set place_density 0.55

# placement repair
# The flush compare must keep 100 ps of setup slack at sign-off for the late change, so the
# repair at placement aims at that much on every path.
set setup_margin 100

# nets of the late change, kept by name from the RTL
set late_change_nets {
    u_row_state.retire u_row_state.any_hit u_row_state.hit_inside u_row_state.freed_hit
}

# spare cells
# Clusters for later metal-only changes, each at the centre of the registers (and the drivers of
# named nets) of the logic that it serves. The compare cluster is sized from the late change,
# which needs 12 XNOR2, 4 AND4, 2 AND2, one OR2 and one inverter, with as many again of the
# common kinds for a change of a control term. Gates are LVT, so that a change on the compare
# loop's paths costs little; registers are the design's RVT scan flop. The kit has no two-input
# mux, so AO22 with an inverter stands in for one. Every tenth cell is a tie cell for its
# neighbours' inputs.
set spare_density 0.3
set spare_tie_group 10
set spare_tie TIELOx1_ASAP7_75t_R
set spare_macro_clearance {2.0 2.0}
set spare_fixed_clearance 0.5
set spare_clusters {
    compare {
        anchors {u_row_state.head_tag* fl_tag_q* fl_slot_q* u_row_state.last_freed_*}
        nets {u_row_state.retire u_row_state.any_hit u_row_state.hit_inside u_row_state.freed_hit}
        clock core_clk
        cells {
            XNOR2x1_ASAP7_75t_L 16
            AND4x1_ASAP7_75t_L 6
            AND2x2_ASAP7_75t_L 4
            OR2x2_ASAP7_75t_L 4
            INVx1_ASAP7_75t_L 4
            NAND2x1_ASAP7_75t_L 4
            NOR2x1_ASAP7_75t_L 4
            XOR2x1_ASAP7_75t_L 4
            AO21x1_ASAP7_75t_L 2
            OA21x2_ASAP7_75t_L 2
            AO22x1_ASAP7_75t_L 2
            AOI22x1_ASAP7_75t_L 2
            BUFx2_ASAP7_75t_L 2
            SDFHx1_ASAP7_75t_R 2
            TIEHIx1_ASAP7_75t_R 1
        }
    }
    pointers {
        anchors {u_row_state.head\[* u_row_state.tail* u_row_state.occupancy* u_replay_seq.*}
        clock core_clk
        cells {
            NAND2x1_ASAP7_75t_L 4
            NOR2x1_ASAP7_75t_L 4
            INVx1_ASAP7_75t_L 4
            AND2x2_ASAP7_75t_L 2
            OR2x2_ASAP7_75t_L 2
            XOR2x1_ASAP7_75t_L 2
            XNOR2x1_ASAP7_75t_L 2
            AO21x1_ASAP7_75t_L 2
            OA21x2_ASAP7_75t_L 2
            AO22x1_ASAP7_75t_L 2
            BUFx2_ASAP7_75t_L 2
            SDFHx1_ASAP7_75t_R 2
            TIEHIx1_ASAP7_75t_R 1
        }
    }
    enqueue {
        anchors {enq_valid_q* enq_mask_q* enq_tag_q*}
        clock core_clk
        cells {
            NAND2x1_ASAP7_75t_L 2
            NOR2x1_ASAP7_75t_L 2
            INVx1_ASAP7_75t_L 2
            AND2x2_ASAP7_75t_L 2
            OR2x2_ASAP7_75t_L 2
            AO22x1_ASAP7_75t_L 2
            BUFx2_ASAP7_75t_L 2
            SDFHx1_ASAP7_75t_R 2
            TIEHIx1_ASAP7_75t_R 1
        }
    }
    replay {
        anchors {u_replay_align.rpl_mask* u_replay_align.rpl_tag* u_replay_align.rpl_slot*}
        clock core_clk
        cells {
            NAND2x1_ASAP7_75t_L 2
            NOR2x1_ASAP7_75t_L 2
            INVx1_ASAP7_75t_L 2
            AND2x2_ASAP7_75t_L 2
            OR2x2_ASAP7_75t_L 2
            AO22x1_ASAP7_75t_L 2
            BUFx2_ASAP7_75t_L 2
            SDFHx1_ASAP7_75t_R 2
            TIEHIx1_ASAP7_75t_R 1
        }
    }
}

# ports
set port_buffer BUFx2_ASAP7_75t_R

# clock tree
set clock_port core_clk
set sram_clock_pins {wclk rclk}
set sram_clock_lead 80
set sram_clock_buffer BUFx8_ASAP7_75t_SL
set clock_wire_layer M5
set clock_max_skew 30
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

# timing repair after the tree
# Hold is aimed 15 ps past zero at both corners: flat timing across the two levels reads a
# block's hold 4 to 6 ps worse than the block alone, and sign-off's extraction read the worst
# hold at the fast corner 5 ps below the flow's last report (3.8 against 9.0).
set hold_margin 15
set hold_repair placed
set routed_stage 5_route

# global route
# Against the flat 0.25 of placement, M2 keeps half its tracks for pin access (it carried only
# 16% of the demand), M3 (54% used, most of it the north-south buses) is held back so that its
# wires spread out of the crowds at the SRAM pins, and the little-used M6 is freed. At the
# global route of the tree this cut the tightest spot from 107% of what detailed routing can
# fill to 101%, and the share of the die above 100% from 1.0% to 0.1%.
# Between the SRAM columns, from 50 to 80 um up, the buses then filled M3 and M5 to exactly
# what the reserves leave (10 of 16 and 9 of 12 tracks a gcell), and four single tracks
# overflowed on M3. M5 keeps 0.1 back instead of 0.2: no cell or SRAM pin lies on it, and its
# straps' via stacks are already counted as blockages.
set layer_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.1 M6 0.1}

# fill
# Plain fill only: decap cells bring M1 shapes that can break spacing to the routed wires. Each
# threshold voltage has its own fill, which the gaps beside its cells take.
set fill_cells {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
