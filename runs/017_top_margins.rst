017: the top's setup margin and hold cells, the skew between the levels, and global route overflow
======================================================================================================

Commits ``4354a79`` and ``825b1b7``, top level only, and the merge of the main
line after them (``73bda66``), which gave the same final DEF of both levels
byte for byte. The partition stays as signed off: its stages ran again where a
shared script changed and gave the same databases. Figures are from the flow's
logs with 4 layout threads, from sign-off's ``slack``, ``ir`` and ``clocks``
checks run alone on the new top (``--only``), and from ``make flat-timing``
with the flow's extraction, since no whole sign-off run was made.

The top's hold cells and its setup margin
-----------------------------------------

Run 014's routed hold repair added 1,258 cells, but before it only 78 ends were
under the 12 ps margin. The repair keeps a reserve by default and padded every
end under about 40 ps of hold at FF. The hold slack of each end before the
repair (the stage's own extraction of 5_route), by whether run 014's final DEF
pads it::

    out     padded 534  ff 15.6 to 37.6 ps  ss 52.9 to 97.7 ps  | not padded 2    ff 48.5 to 54.9
    decode  padded 529  ff -14.7 to 39.6    ss -19.2 to 87.9    | not padded 23   ff 37.8 to 144.9
    flush   padded 126  ff 6.3 to 43.9      ss 45.8 to 100.5    | not padded 10   ff 31.6 to 100.4

The replay outputs all met the margin. Their minimum output delay is zero
against the reference register, which is clocked at the registers' mean, and
the south register is clocked within 3.4 ps of that mean at both corners. On
the tightest output (``rpl_uop[116]``, FF) the reference register's late clock
came 35.4 ps after the south register's early one, and the clock-to-output time
and the output inverter (55.0 ps) covered that, the 8 ps of uncertainty and
15.6 ps more. The 532 cells there came from the reserve alone.

The decode register inputs have a minimum input delay of zero too, and only the
port buffer and its wire (20 to 40 ps at FF) stand against the same spread. In
run 014 the decode registers were clocked up to 7.4 ps after the mean at FF
(229.6 against 222.2 ps), and 16 of their 552 ends were under the margin,
``dec_mask`` worst (-14.7 ps at FF, -19.2 at SS), whose port buffer is a plain
one. The worst setup path's two cells came from the reserve as well:
``hold9256`` sat between ``dec_thread[0]`` and its port buffer, because the
port's own net has the buffer as its one load, and ``hold9280`` at
``enq_valid[4]``'s D pin.

The routed repair now runs with ``-hold_missed_only``, ``-setup_margin 113``
and the input ports' nets under dont_touch, so that a cell goes on the branch
after the port buffer. On run 014's placement it added 81 cells at a 12 ps
margin, and sign-off's slack check on that layout gave::

    setup/func/SS 0.14015 ns (at least 0), fl_valid[4] to u_flush_dist.thread_fl_valid[4]$_SDFF_PP0_/D
    hold/func/FF 0.009238 ns (at least 0), fl_slot[9] to u_flush_dist.g_thread[4].slot[1]$_DFF_P_/D

The flow read that hold path at 12.2 ps, so the margin went to 15 ps. The setup
margin of the repair is the top's goal of 105 ps and the 8.4 ps by which
sign-off read the worst path under the flow (148.6 ps in the flow). In the
second trial of the skew section below, 93 ps (the goal less the 12.2 ps by
which the flow read run 014's worst path under sign-off) and 113 ps gave the
same 316 cells at 15 ps, so no hold path needed the setup slack in between.
Each new cell, the ends it pads and the hold paths that forced it are in
``reports/5_hold.cells.txt``, for example::

    hold11087 HB4xp67_ASAP7_75t_R u_decode_in.enq_mask[1]$_DFF_P_/D: ss -19.2 ps from dec_mask[1]; ff -18.4 ps from dec_mask[1]

.. list-table:: Hold cells at the top by class (``runs/012_hold_cells.py`` on the final DEF)
   :header-rows: 1

   * - Endpoints
     - Run 014
     - Run 014's placement, ends under 12 ps
     - Same, 15 ps, partition clocks of the second trial below
     - This run (new grid), 15 ps
   * - Decode register inputs
     - 533
     - 16
     - 204
     - 441
   * - Flush and retirement registers
     - 153
     - 61
     - 104
     - 0
   * - Scan inputs (of which into the counters)
     - 28 (4)
     - 6 (1)
     - 10 (1)
     - 15 (6)
   * - Replay outputs and return registers
     - 532
     - 0
     - 0
     - 0
   * - Stall unit and others
     - 14
     - 0
     - 0
     - 0
   * - All
     - 1,260
     - 83
     - 318
     - 456

The decode class follows the decode registers' clock. On this run's layout
they are clocked up to 13.3 ps after the mean at FF (239.2 against 225.9 ps),
and 197 of their ends start under 12 ps, so 441 get a cell at 15 ps. Clocking
them earlier at the tree would remove the class at its cause, but it moves them
further ahead of the partitions, whose early bound already binds (below); it
was not tried.

Skew between the levels
-----------------------

Every top register that launches into a partition or captures from it must be
clocked at most 40 ps before and 15 ps after that partition's registers' mean,
and the goal was 10 ps of room to both bounds. The top registers that exchange
data with one partition already span 21 to 33 ps at SS and 13 to 18 ps at FF
(run 014's layout, flow extraction), from ``u_flush_dist.thread_ret_valid[t]``
(about 14 ps before the top's mean at SS and 6 ps at FF) to ``u_stall.occupancy``
and ``u_reset_ctrl.partition_rst_n[t]`` at the late end. That leaves each partition
a window of 2 to 14 ps at SS, and the window at FF does not lie where a buffer's
delay, which grows about 1.6 times from FF to SS, would carry a partition placed
in the window at SS. Four ways of placing the partitions were tried:

.. list-table:: Trials, each on the layouts of this run's sources unless named
   :header-rows: 1

   * - Trial
     - Result
   * - Tree builder with ``set_clock_latency -15`` on the partitions' clock
       pins and ``-latency_as_skew``
     - The partitions came 16.0 ps before the top's mean instead of 13.0 ps
       after (estimates at the tree), but the builder then worked without skew
       on purpose and the top's registers' mean rose from 341.3 to 410.0 ps at
       SS. Not taken further.
   * - Routed stage on run 014's placement: a partition later than the middle of
       its window takes its buffer's input one level up the tree, then each
       buffer takes the size and threshold voltage (24 of them) that leave the
       most room at both corners
     - Flat timing, before/after in ps, SS: 29.6/-2.0, 38.4/-11.5, 26.0/-5.3,
       31.0/-9.7, 30.5/0.3, 26.6/2.3, 29.6/-4.9, 30.6/1.7; FF: 15.4/5.4,
       17.0/4.0, 18.8/2.1, 17.9/2.9, 14.1/3.6, 13.8/3.9, 10.4/9.2, 20.9/2.1.
       The least room is 1.6 ps (``u_thread_1``, SS, early) and 5.8 ps
       (``u_thread_6``, FF, late), against 1.6 and 6.9 ps in run 014. On this
       run's grid the same rule hung ``u_thread_7`` on a net far from its
       buffer (18.6 ps outside), and the trunk nets routed again after the
       hold repair left the top's hold at 3.2 ps.
   * - Tree built with the slowest of those buffers, the routed stage choosing
       faster ones
     - The builder does not count the buffer's own delay: the partitions' mean
       came 49.2 ps after the top's at SS after routing (22.6 ps in run 014).
   * - Partition buffers off the tree while it is built, then each hung on the
       tree net that the estimates gave for the middle of its window
     - The nets so chosen were trunks (``clknet_0_core_clk``, 167 um away), and
       the top's own registers moved with their load. Flat timing failed both
       bounds in most placements (up to 105.1 ps before at SS).

None was kept, so the top's tree is run 014's. On this run's layout flat timing
gives:

.. list-table:: Top registers before / after each partition's registers' mean (ps), flat timing with the flow's extraction, bounds 40 / 15
   :header-rows: 1

   * - Placement
     - Run 014, SS
     - Run 014, FF
     - This run, SS
     - This run, FF
   * - ``u_thread_0``
     - 30.0 / -9.5
     - 18.4 / -2.5
     - 29.1 / 5.0
     - 15.3 / 6.6
   * - ``u_thread_1``
     - 36.3 / -9.4
     - 18.6 / -2.5
     - 26.9 / 7.2
     - 14.5 / 10.1
   * - ``u_thread_2``
     - 38.4 / -17.7
     - 26.1 / -10.2
     - 25.9 / 8.1
     - 13.2 / 11.4
   * - ``u_thread_3``
     - 38.9 / -17.7
     - 26.6 / -10.8
     - 30.2 / 4.0
     - 21.1 / 5.7
   * - ``u_thread_4``
     - 25.5 / 7.9
     - 10.9 / 3.3
     - 29.2 / 8.6
     - 19.7 / 6.5
   * - ``u_thread_5``
     - 36.0 / -4.8
     - 20.3 / -7.1
     - 33.6 / 3.6
     - 21.1 / 5.7
   * - ``u_thread_6``
     - 31.7 / -4.7
     - 13.2 / 1.4
     - 38.7 / 1.0
     - 25.3 / 3.6
   * - ``u_thread_7``
     - 35.1 / -4.5
     - 24.5 / -6.3
     - 35.3 / 2.4
     - 26.4 / 0.6

The least room is now 1.3 ps to the early bound (``u_thread_6`` at SS) and
3.6 ps to the late one (``u_thread_2`` at FF), against 1.1 and 7.1 ps on run
014's layout with the same extraction. Flat timing passes: setup +145.5 ps at
SS and hold +13.3 ps at FF. The least budget margins are 150.8 ps for setup
(``rpl_more``) and 2.4 ps for hold (``occ_rows`` of ``u_thread_4`` at SS,
-22.6 against -25 ps), which was 20.7 ps with run 014's cells: the stall unit's
8 cells from the reserve are gone, and ``occ_rows`` enters the stall
registers' D pins straight.

Global route overflow
---------------------

Run 012 left 1 track on M2, run 014 4 on M4. Between them the top took the
clock trunks into the channels (run 013), the new partition views and their
resynthesis, the chains stitched by clock gate and ``dec_mask`` off the delay
cells. No one of these holds the overflow: with the trunks back where the
builder put them, the route of run 014's sources overflowed by 2 tracks (M2 and
M4), one at (197.22, 23.94) um as before and one in the north band. Every
overflow of these routes is one track in the band rows next to the partitions,
at an M5 strap column (197.7, 217.7, 257.7, 407.9 and 467.9 um), where each
rail's via stack takes M4 tracks beside the strap, so any change of placement
moves it between strap columns and layers.

.. list-table:: Global route overflow of the top (tracks), final route of 5_1_grt
   :header-rows: 1

   * - Layout
     - Overflow
     - Where
   * - Run 014
     - 4 (M4)
     - 197.22 um (two), 217.17 and 406.98 um, y 21 to 27 um
   * - North and south pin spans of 200 um (110)
     - 6 (M2 3, M4 3)
     - strap columns at 197, 257 and 467 um
   * - Pin spans of 160 um and every other stack
     - 4 (M2 2, M4 2)
     - 197, 437, 497 um and one in the north band
   * - Every other stack in the 15 um next to the partitions (kept)
     - 1 (M2)
     - (227.43, 26.79) um, the row of the M6 pair
   * - Every third stack
     - 1 (M4)
     - (257.07, 26.79) um, the row of the M6 pair

The kept layout takes 10,368 vias and M3 pads out of the packed rows. The one
track left lies in the gcell row of the band's M6 pair, right under the
partitions, which has 18 horizontal tracks where the rows below have 25. The
return chain's repeaters in the band's outer rows were not tried: run 013 spread
the return chain's cells deeper with a density cap, and the wires still filled
the same rows.

Sign-off's checks on the new top
--------------------------------

``signoff run signoff/dtb_top.toml --only slack,ir,clocks -j 4`` on the final
DEF of ``825b1b7`` (46 minutes beside other runs) passed all three::

    setup/func/SS 0.16152 ns (at least 0), fl_valid[3] to u_flush_dist.g_thread[3].u_flush_gate.u_icg/ENA
    hold/func/FF 0.013242 ns (at least 0), dec_uop[500] to u_decode_in.enq_uop[500]$_DFF_P_/D
    output_hold/func/FF 0.044801 ns (at least 0), u_replay_return.rpl_uop[26]$_SDFF_PP0_/QN to rpl_uop[26]
    drop/VDD 1.5347 % (at most 2.2), 10.7 mV at rebuffer3143 (368.064, 158.49)
    drop/VSS 1.592 % (at most 2.2), 11.1 mV at rebuffer1542 (317.844, 159.3)
    port_skew/func/SS/core_clk 0.023912 ns (at most 0.0625), u_stall.dec_stall[5]$_SDFF_PP0_/CLK

.. list-table:: The top against run 014
   :header-rows: 1

   * - Figure
     - Run 014
     - This run
   * - Setup at SS (sign-off)
     - +89.9 ps (``dec_thread[0]`` to ``enq_valid[4]``)
     - +161.5 ps (``fl_valid[3]`` to the flush clock gate)
   * - Hold at FF (sign-off)
     - +17.0 ps
     - +13.2 ps
   * - Output hold at FF (sign-off)
     - +73.9 ps
     - +44.8 ps
   * - Hold cells
     - 1,260
     - 456
   * - Top's own cells after routing
     - 26,711
     - 26,075
   * - IR drop, VDD and VSS (sign-off)
     - 1.38% and 1.27%
     - 1.53% and 1.59%
   * - Global route overflow
     - 4 (M4)
     - 1 (M2)
   * - Least room to the bounds between the levels (flat timing)
     - 1.1 ps early, 7.1 ps late
     - 1.3 ps early, 3.6 ps late

The worst drop moved to the band rows next to the partitions, where each rail
now has a stack every 20 um: a repair buffer in the first north rows at both
rails. Both levels together come to about 2.3% on VSS (0.67% in the
partition), within the 3% limit, but that sum was not run as sign-off's IR of
both levels (``make check-targets``). ``make ci`` passed in the clone, 14 of
14 steps.

What was not run or stays open
------------------------------

No whole sign-off run was made. DRC, LVS, the benches on the final netlist, the
equivalence proof of the routed netlist, the late change's top, the hand-off
views with their SDC check, ``make check-targets`` (the IR drop of both levels
together) and the record check were not run on the new top. The skew goal
between the levels is not met. Flat timing's least hold margin to a partition
budget fell to 2.4 ps (``occ_rows``), which passes but leaves little, and was
not given a cell of its own. ``grt-overflow`` stays in ``signoff/pending`` with
its one track. The decode class of hold cells stays, with its cause. The
trials' code is not in the project; their figures are above.
