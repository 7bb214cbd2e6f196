012: the top's scan chains stitched by clock gate
==================================================

Commit ``1630afd`` against the layouts of ``5b331cf`` (main at ``a08067f``).
Run 008 found 654 of the top's 2,033 hold cells on the scan links into the
status counters. The top's two chains were stitched by location, and the
counters' 48 clock-gated groups (eight threads, six kinds, 32 flops each) are
placed together at the east end, so most links joined two gated branches of
the clock tree. In shift every gate is open, and such a link sees the skew
between the two branches, which the routed hold repair padded. Of the 3,126
links between two flops in the routed netlist, 1,513 joined two branches.

The top's chains are now built from units: the flops behind one clock gate
form one unit at their centre, and every ungated flop is a unit of its own.
The units go through the same split and the same U from the east end as the
flops did before, and each gated unit is laid out in bands and entered from
its end nearer the flop before it. The split between the two chains fell
between two units in this layout, so no group was cut. The chains keep their
lengths (1,564 and 1,565 flops), and chain 32 still passes from its
``fab_clk`` flops to the ``core_clk`` ones through ``scan_lockup_0`` alone. A
chain that would end on a synchronizer's first stage now has that flop moved
one place in within its group, or past the whole unit before it if it stands
alone, so no group is broken. No chain ended on such a flop in this layout, so
that rule was not exercised. The partition's branch of the script gives the
same stitched database as before.

The top was rebuilt with ``make final-dtb_top LAYOUT_THREADS=3``. The same
command on ``a08067f`` gave a ``6_final.def`` equal byte for byte to the
release build's, so the figures before are the release build's. Hold cells are
counted by ``runs/012_hold_cells.py`` on the final DEF. It follows each hold
cell through hold cells, buffers and inverters to the pins that it pads, and it
counts the counters' event registers with the counters, as run 008 did::

    python3 runs/012_hold_cells.py build/dtb_top/6_final.def --lef \
        $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
        $FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef build/dtb_thread/views/dtb_thread.lef

Results
-------

.. list-table:: The top before and after, from the flow's logs and the count script
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before (``a08067f``)
     - After (``1630afd``)
   * - Scan links between two gated branches, of 3,126
     - 1,513
     - 74 (75 in the stitch log, which counts the lockup latch's link)
   * - Hold cells on decode register inputs
     - 533
     - 533
   * - on flush and retirement registers
     - 122
     - 125
   * - on scan inputs (SI)
     - 788
     - 36
   * - of which on scan links into the counters
     - 654 (600 links)
     - 11 (11 links)
   * - on replay outputs and return registers
     - 570
     - 580
   * - in the stall unit
     - 18
     - 22
   * - elsewhere
     - 2
     - 8
   * - All hold cells
     - 2,033
     - 1,304
   * - Cells of the top's own after routing (taps, fill and partitions not counted)
     - 27,411
     - 26,688
   * - Design area after fill (``6_final.log``)
     - 62,344 um², 48%
     - 62,354 um², 48%
   * - Setup at SS after the hold repair (``5_hold.log``)
     - +59.7 ps
     - +89.7 ps
   * - Hold at FF after the hold repair (``5_hold.log``)
     - +17.5 ps
     - +17.3 ps
   * - Global route overflow, after the repair (``5_1_grt.log``)
     - 3 tracks (M4 1, M7 2)
     - 1 track (M2)
   * - Detailed route violations (``5_route.log``, ``5_hold.log``)
     - 0
     - 0

The routed hold repair found 651 endpoints short of hold before and 377
after, and inserted 2,023 and 1,300 cells. The flow's report after it::

    timing: 5_hold ss setup worst slack 89.7 ps at u_thread_1/rst_n, 0 failing ends
    timing: 5_hold ff hold worst slack 17.3 ps at u_decode_in.enq_uop[104]$_DFF_P_/SI, 0 failing ends

Of the 11 counter links that still need hold delay, five come from a flop of
another group, four from a flop outside the counters and two from a flop of
the same group. The other hold cells stay where run 008 put them, within a
few cells. The setup slack moved by 30 ps and the area by 10 um² with the new
placement. The setup repair at global route resized 2,579 cells up where it
had resized 1,460, so fewer cells did not give less area. ``6_final.log``
holds no timing, so the slacks are the hold stage's.

Checks
------

``check_floorplan`` passed on both placed levels (``2 chains of 1564 1565
flops hold all 3129 flops``, and the partition's four chains of 550 and 551).
``make scan-shift-dtb_top`` passed on the placed netlists and again on the
final ones (``34 passed, 0 failed``, one lockup latch). It runs with zero
delays, so it says nothing of hold in shift. The check of known outputs after
reset passed on the final netlists of both levels (7 and 5 outputs), and the
equivalence checker proved the placed top netlist equal to the RTL with
``scan_en`` held at 0, as the CI step does. Sign-off's early run on the placed
top (``--early``) passed its lock, placement, constrained, exceptions and sdc
checks.

Sign-off's ``slack``, ``electrical``, ``structure`` and ``constrained``
checks passed on the new layout, in one run with ``--only`` at 3 cores (about
45 minutes), with the one listed latch ``scan_lockup_0``. Its worst slacks,
against run 009's +58.1 ps and +17.1 ps::

    setup/func/SS | 0.11079 ns (at least 0), dec_valid to u_decode_in.enq_valid[7]$_SDFF_PP0_/D
    hold/func/FF | 0.016916 ns (at least 0), u_decode_in.enq_uop[97]$_DFF_P_/QN to u_decode_in.enq_uop[104]$_DFF_P_/SI
    setup/shift/SS | 0.69898 ns (at least 0), u_config_cdc.hold_enable[0]$_DFF_P_/QN to u_config_cdc.enable[0]$_SDFF_PP1_/D
    hold/shift/FF | 0.016916 ns (at least 0), u_decode_in.enq_uop[97]$_DFF_P_/QN to u_decode_in.enq_uop[104]$_DFF_P_/SI

What was not run
----------------

The other sign-off checks (a whole run), flat timing, the equivalence proof
of the final netlist, the top with the changed partitions (``dtb_top.eco``)
and the hand-off views were not run on this layout. The hand-off manifest will
change with the top's netlist. The wire length of the scan links was not
measured, and the one remaining overflow track was not located. The count
script is a diagnostic with no pass or fail, and it was not run on a bad
input.

The top's settings say that hold is repaired once, on the routed wires. The
setup repair after the tree and at global route still adds a few cells that it
reports as hold buffers: 1 and 9 before, 0 and 4 after. They are counted
above, since they carry the same names, and they make the difference between
the 2,023 cells inserted at ``5_hold`` and the 2,033 of run 008.
