013: global route overflow at both levels
=========================================

Commits ``eeb8380`` to ``28f6ff5``. Run 009 left 3 tracks of global route
overflow at the top and 4 in the partition, which detailed routing cleared. This
run reads the congestion by layer and gcell, fixes what has a clear cause, and
lists what remains. Unless a figure names sign-off, it is from the flow's logs
of the two levels (``logs/5_1_grt.log``, ``5_route.log`` and ``5_hold.log``), built with 3 layout threads from a copy of the release build. With the
flow unchanged, that build gave the same global route DEF as the layouts of run
009 at both levels, so the "before" columns are those layouts.

``make congestion-LEVEL`` writes the capacity and usage of every gcell and
layer after global route (``reports/5_1_grt.gcells.txt``) and lists the
over-full gcells. A gcell is 0.57 um square. Usage there includes the
blockages and the layer reserves, so "free" below means tracks that a wire can
still take.

Top, vertical: a clock trunk at an M7 strap
-------------------------------------------

Two of the three tracks were on M7 in the south band's first gcell row under
partition 2, at (278.73, 27.36) um, with 11 tracks used of 9. The trunk
``clknet_6_8_0_core_clk`` runs from ``clkbuf_6_8_0_core_clk`` in the north band
at x = 278.6 um straight down M7 over the partition, and drops into the band at
that x to reach ``clkbuf_7_8_0_core_clk`` at (286.9, 27.3) um. Over the
partition the column has 5 tracks free with the trunk in it. In the band the
core grid's M7 pair at 277.76 to 279.35 um leaves it one, too few for the
trunk's double-spaced wire. The nine ``rpl_uop`` nets named with it in the
congestion report only share the gcell. They leave the partition on M3 and M5,
which have no free track in that row under any partition, pins or not, because
the partition's obstruction is counted into it.

The tree builder does not see the partitions, so such a drop can land at any
strap. Every clock net whose driver is in the north band and which has a sink in
the south band now has both ends moved to the middle of the nearest channel,
where no strap, pin or row is (``flow/clock_tree.tcl``). In this run five nets
moved, by 0.8 to 21.6 um::

    clock: clknet_6_2_0_core_clk crosses the partition row in the channel at 303.300 um, 15.7 um from its driver
    clock: clknet_2_0_0__07490_ crosses the partition row in the channel at 423.396 um, 21.6 um from its driver

No vertical overflow is left at the top. The channel at 303.3 um keeps 5 to 8
free tracks on M3, M5 and M7 in the rows where the trunk enters the band.

Top, horizontal: the packed rows of the south band
--------------------------------------------------

The third track was on M4 at (287.28, 26.22) um. Under partitions 1 to 6 the
band's cut carries about 700 horizontal wires (the plan counted 659: the
return chain, the flush and retirement fields and partition 0's requests). The
router packs them into the 13 to 15 um next to the partitions, where M2, M4 and M6 keep 0 to 2 free tracks
a gcell, and the 12 um below stay almost empty. The band as a whole is far from
full: a gcell column under partitions 1 to 4 has, summed over the band's rows,
589 of its 1,672 horizontal tracks free on average. The mean free tracks a gcell
under partition 2's pin span (x = 255 to 291 um), global route of run 009:

.. list-table::
   :header-rows: 1

   * - y (um)
     - M2 (15)
     - M4 (12)
     - M6 (9)
   * - 26.22, three rows under the partition
     - 0.8
     - 1.5
     - 0.6
   * - 19.95
     - 0.4
     - 1.5
     - 0.8
   * - 13.11
     - 2.7
     - 3.8
     - 3.1
   * - 9.69
     - 9.0
     - 10.3
     - 7.0

Every M5 strap column (one pair every 10.008 um) has no free M4 track in the
packed rows, because the M2 to M5 via stacks at the rails take one or two. The
overflow falls on one of them: 287.77 um in run 009, and 467.9, 487.9 and
538.0 um in the trial of run 008, all strap columns.

We tried to give the wires more rows by spreading the return chain's cells
deeper: a density cap under each south pin span (20% over 20 um, applied to
global placement only). The cells then took 16 um of the band instead of 12,
but the wires still filled the same 15 um, and one M4 track overflowed again, at
357.8 um, another strap column. The cap was not kept.

Trading band rows within the outline would not help either. Neither band uses
its far rows, and the north band has less room to give: at x = 185 to 420 um,
489 of its 1,459 horizontal tracks are free against 589 of 1,672 in the south.

Partition: M3 and M5 full between the SRAM columns
--------------------------------------------------

The four tracks were single M3 tracks, three in the bus columns beside the SRAM
keep-outs (x = 13.1 and 46.7 um, 65 to 78 um up) and one at an M5 strap column
10 um from the south edge (24.51 um).
From 50 to 80 um up, across the whole span between the columns, the north-south
buses fill M3 and M5 to what the reserves leave: 0.3 to 1.3 of 16 M3 tracks and
1.1 to 1.7 of 12 M5 tracks free a gcell, with 6 and 3 held back. M3 keeps its
reserve for the cells' pin access. M5 carries no cell or SRAM pin, and its
straps' via stacks are already counted as blockages, so it now keeps 0.1 back
instead of 0.2 (``flow/settings/dtb_thread.tcl``). M5 then has 1.7 to 2.5
tracks free a gcell there, and M3 no overflow. One M4 track overflows 18 um
from the south edge, at (23.94, 18.24) um, instead.

Results
-------

.. list-table:: Global route overflow by layer (tracks), last global route of each level
   :header-rows: 1

   * - Level and layer
     - Run 009 layouts
     - This run
   * - ``dtb_top`` M4 (horizontal)
     - 1
     - 1
   * - ``dtb_top`` M7 (vertical)
     - 2
     - 0
   * - ``dtb_top`` total
     - 3
     - 1
   * - ``dtb_thread`` M3 (vertical)
     - 4
     - 0
   * - ``dtb_thread`` M4 (horizontal)
     - 0
     - 1
   * - ``dtb_thread`` total
     - 4
     - 1

.. list-table:: Timing in the flow's logs (ps, worst slack)
   :header-rows: 1

   * - Level, stage and check
     - Run 009 layouts
     - This run
   * - ``dtb_thread`` 5_1_grt, setup SS
     - +86.3
     - +85.9
   * - ``dtb_thread`` 5_1_grt, hold FF
     - +5.5
     - +4.4
   * - ``dtb_thread`` 5_route, setup SS
     - +97.8
     - +97.7
   * - ``dtb_thread`` 5_route, hold FF
     - +5.4
     - +5.3
   * - ``dtb_thread`` 5_route, flush compare SS
     - +161.0 (``rpl_empty``)
     - +134.5 (``rpl_req``)
   * - ``dtb_top`` 5_1_grt, setup SS
     - +56.1
     - +67.5
   * - ``dtb_top`` 5_1_grt, hold FF (before the routed hold repair)
     - -16.7, 114 ends
     - -50.4, 625 ends
   * - ``dtb_top`` 5_route, setup SS
     - +59.7
     - +76.3
   * - ``dtb_top`` 5_route, hold FF (before the routed hold repair)
     - -8.2, 38 ends
     - -5.0, 2 ends
   * - ``dtb_top`` 5_hold, setup SS
     - +59.7
     - +76.3
   * - ``dtb_top`` 5_hold, hold FF
     - +17.5
     - +17.9
   * - ``dtb_top`` 5_hold, hold buffers added
     - 2,023
     - 1,887
   * - ``dtb_top`` 5_hold, ``core_clk`` skew SS
     - 251.2
     - 252.9

Detailed routing ends with no violation at both levels, and the floorplan check
passes at both (``make check-floorplan-LEVEL``). Sign-off's ``slack``,
``electrical`` and ``clocks`` checks were run alone on the final layouts
(``signoff run signoff/LEVEL.toml --only slack,electrical,clocks``), and all
three pass at both levels::

    dtb_thread: figures: period_ns=1.25 setup_slack_ns=0.10083 hold_slack_ns=0.012109
    dtb_top:    figures: period_ns=1.25 setup_slack_ns=0.097872 hold_slack_ns=0.017499

That is +100.8 ps of setup and +12.1 ps of hold in the partition (run 009:
+102.5 and +12.2), and +97.9 ps and +17.5 ps at the top (run 009: +58.1 and
+17.1). The top's run timed the partitions by their views, not flat.

The flush compare's worst path now ends at ``rpl_req``. The partition's hold
repair at global route put a ``BUFx2`` (36 ps) in front of that port's buffer,
and the path lost 29.5 ps against run 009. The reserve of 100 ps for the late
change still holds, with 34.5 ps to spare. The top's hold estimate at global
route is worse than before (-50.4 ps at a scan link into ``u_counters``), but the
flow repairs hold only on the routed wires, and there it ends as before.

Because the partition's views changed, the top was synthesized again against
them: 19,558 cells against 19,553 in run 009. The top's figures above therefore
carry that netlist as well as the moved trunks.

What remains and what was not checked
-------------------------------------

* One M4 track at each level. At the top it is a strap column in the packed
  rows of the south band (287.28, 21.66 um). Its cause is the via stacks' M4
  pads where the band's wires are packed, and it follows no one net. In the
  partition it lies 18 um from the south edge (23.94, 18.24 um), also at an M5
  strap column, in rows where M4 keeps 0 to 2 free tracks a gcell. Which nets
  fill those rows was not read. Detailed routing clears both with no violation.
* The over-full gcells that ``make congestion-LEVEL`` lists are counted by
  gcell, while the router counts edges. The partition's remaining M4 track is
  on an edge whose two gcells are each within capacity, so the list misses it.
* No whole sign-off run was made on these layouts, only the three checks
  above. IR drop, equivalence, the benches on the final netlists, the scan shift
  and flat timing across both levels were not run. The partition's views
  changed, so flat timing and its budget margins must be run again.
* The layouts were built on version 1.0's sources. The two later commits on the
  main line (the skew bound between the levels and shift mode's ``scan_en``)
  merge with these without conflict, but the merged sources were not built.
* The late change was not applied to the new partition (``make eco``), and the
  changed top was not built.
