008: the top's grid, clocks, hold and budgets, and the latency bound
====================================================================

Commits ``374a9fe`` to ``5b331cf``. After run 007 the top failed its static IR
drop alone, and the records showed a clock offset between the levels, 6,450 hold
buffers at the top, thin budget margins, shift constraints that did not time the
lockup latch, global route overflow and two latency cases that the bound did not
cover. This run fixes them at their causes, one layout change at a time. The
layout of ``5b331cf`` was built twice from empty build folders at 4 threads,
once by hand and once by ``make signoff`` (run 009), and the two gave the same
DEF, GDS and netlists of both levels, byte for byte: the partition reaches GDS in
2 minutes and the top in 6.

Static IR drop at the top
-------------------------

The block draws 403 mW at the workload (49 mW in each partition), where the
first grid was sized for 126 mW. We split the worst drop by layer with the top's
sign-off IR script, run again by hand with the resistance of one group of layers
set near zero each time. A group's share is the worst drop less the drop without
that group's resistance, so the shares overlap. On the first grid M8 and M9 held
the largest shares: an M8 strap between two pad rows drew its current through 10
to 14 um of M9, and the worst point was a top cell in the north band over a
partition.

The new grid has 2 um M8 and M9 straps (they carry power alone), M8 every 10 um
per rail so that every pad has two M8 straps of its rail under it, a second M7
pair over each partition half way between the core grid's pairs (a pair every
5.004 um over the partitions, none added in the bands), and an M6 pair in the
band rows next to the partitions. The feed model is unchanged.

.. list-table:: Worst VDD drop and the share of each group of layers (mV), own rerun of the sign-off IR script
   :header-rows: 1

   * - Group
     - First grid (layout of ``95ad8ed``)
     - New grid (first layout of ``5d5b182``)
   * - All layers (worst drop)
     - 20.6
     - 9.7
   * - M9
     - 5.6
     - 3.1
   * - V8
     - 0.8
     - 0.4
   * - M8
     - 6.7
     - 4.7
   * - V7
     - 0.3
     - 0.4
   * - M7
     - 3.9
     - 3.0
   * - V6
     - 0.1
     - 0.3
   * - M6
     - 5.1
     - 5.4
   * - M1 to M5 and their vias
     - 7.0
     - 0.3

VSS read 19.9 mV before and 9.2 mV after. Both reruns used the power of run 007's
sign-off, not the new layout's, so they are estimates; the sign-off figures are in
run 009. The diagnostic scripts were not kept.

The partitions' clock in the top's views
----------------------------------------

The partition's views carried the 5% derates, which the top applies again to every
arc, and gave the latest register as the clock tree delay, while the budgets count
from the registers' mean. The views now hold the mean without derates (172.3 ps
at SS and 112.6 ps at FF from an ideal pin), and each partition's clock pin gets
a buffer of its own over the pin, where two partitions had shared one 80 um leaf
net. Flat timing of the layout of ``5b331cf`` puts the partitions' own tree, from
the first cell on the clock net to the registers' mean, at 174.5 to 174.9 ps at
SS and 113.5 to 113.7 ps at FF in the eight placements, 2.2 to 2.6 ps and 0.9 to
1.1 ps above the views.

In run 005 flat timing put the partitions' registers at 382.1 to 410.3 ps at SS,
around the top's mean of 405.5 ps, while the flow's report through the old views
put them at 405.6 to 433.9 ps, so the top's sign-off timed the boundary with a
clock about 23 ps late. On ``5b331cf`` the flow's report through the views and
flat timing agree within a few ps:

.. list-table:: Partitions' registers against the top's own registers' mean at SS (ps)
   :header-rows: 1

   * - Source
     - Partitions' registers
     - Top's mean
   * - Flow report after routing, through the views
     - 355.4 to 369.6
     - 350.8
   * - Flat timing
     - 355.8 to 370.0
     - 350.9

At FF flat timing gives 235.1 to 242.1 ps against the top's 232.5 ps.

Hold at the top
---------------

Run 007's top had 6,450 buffers from the repairs after the tree and at global
route, and 30,123 cells of its own after routing. The tree and global route
estimates put the top's registers 50 to 60 ps from where routing put them, so
most of those buffers padded paths that were not short once routed. The top now
repairs setup alone before routing and hold once on the extracted routes (stage
``5_hold``), with the two largest delay cells and a 12 ps margin. The decode and
flush data ports, whose registers stand at the pins with a minimum input delay of
zero, have a delay cell as their port buffer.

.. list-table:: Hold cells at the top by the endpoints they pad
   :header-rows: 1

   * - Endpoints
     - Run 007, repairs at tree and global route
     - ``5b331cf``, routed repair
   * - Decode register inputs
     - 3,136
     - 533
   * - Flush and retirement registers
     - 690
     - 122
   * - Scan inputs (SI)
     - 352
     - 788, of which 654 in the status counters
   * - Replay outputs and return registers
     - 773 (with the rest)
     - 572
   * - Stall unit
     - (with the rest)
     - 18
   * - All
     - 4,951
     - 2,033

The first layout of ``5d5b182`` had 1,039 hold cells. The layout of ``5b331cf``,
with the flow's budget constraint below, has 2,033 and 27,411 cells of the top's
own after routing (taps, fill and the partitions not counted), against the ceiling
of 30,000. The difference is almost all on the scan inputs of the status counters. The
chains are stitched by location, and the counters of the 48 clock-gated groups
(eight threads, six kinds) are placed together, so a link often joins flops of two
groups and sees the skew between two gated branches of the tree: of the 600
padded links into counter flops, 561 come from a flop of another group and 39
from a flop outside the counters. Stitching the counters group by group would
remove most of them; the stitching was not changed in this run. Hold at FF in the
flow is +17.5 ps after the repair.

Partition port budgets
----------------------

The budgets now rest on a stated skew bound of 15 ps between the levels' registers
(DTB design plan, section "Partition port budgets"); their values are unchanged.
Flat timing of the first layout of ``5d5b182`` then broke one budget::

    budget rpl_gnt: setup 616.4 against 550.0 at u_thread_4/rpl_gnt

The top's sign-off times a partition pin through the partition's view, which
leaves the top more time than its budget where the partition's own path is short.
The flow now holds every path into the partitions to the input budget less the
skew bound, as a maximum delay (``partition_input_budgets`` in the top's
settings). On ``5b331cf`` the grant takes 247.9 ps at SS.

Flat timing also showed ``occ_rows`` 0.3 ps inside its 800 ps budget at partition 1,
and all eight placements within 20 ps of it. The driver of ``occ_rows`` also feeds
the partition's own logic, and the script took the driver's required time from a
clock-gate enable path inside the partition. It now takes it from the top's loads
on the pin's net alone. On the same layout the least setup margin is then 98.2 ps
(``rpl_req`` of partition 5) and the least hold margin 17.8 ps (``occ_rows`` of
partition 5); before the fix the hold figures were the same. The script's failing
case had stopped changing the partition's SDC when the enqueue budget moved from
750 to 850 ps; it now cuts the enqueue and occupancy budgets and must find both
broken in all eight placements, which it does, and ``make signoff`` runs it.

.. list-table:: Flat timing of ``5b331cf`` with the flow's extraction (ps)
   :header-rows: 1

   * - Session
     - Worst setup
     - Worst hold
   * - func SS
     - +42.9
     - +31.9
   * - func FF
     - +300.0
     - +13.4
   * - shift SS
     - +1017.4
     - +41.3
   * - shift FF
     - +1140.4
     - +15.5

Scan shift constraints
----------------------

Both shift clocks come from the tester in phase, so they are now related, and the
functional bound applies only to the functional crossings into the other clock's D
pins. ``scan_in[32]`` is timed on ``fab_clk`` and every other chain end on
``core_clk``. The flow's timer, on the routed top of ``5b331cf`` with its
extraction, times the link through ``scan_lockup_0`` at FF with +61.7 ps of hold
into the latch and +4,874.6 ps out of it (setup +4,842.2 and +5,010.3 ps). The
timer of flat timing leaves the latch's paths unconstrained in shift mode, so
flat timing does not check this link; that stays a known weakness of the flat
check.

Global route overflow
---------------------

Soft placement blockages at the ends of the partitions' pin spans, a full global
route after the setup repair and smaller M2 and M4 reserves took the overflow from
18 tracks to 2 on the first layout of ``5d5b182``. On ``5b331cf`` the last global
route leaves 3, at two gcells in the south band under partition 2's replay pins
(x = 279 and 287 um). Both lie where a clock trunk lands: the tree builder put
``clkbuf_6_8_0_core_clk`` in the north band and the buffer it drives,
``clkbuf_7_8_0_core_clk``, in the south band at (286.9, 27.3) um, so the trunk
wire, with its double-spaced rule, crosses partition 2 on M7 and drops through the
partition's pin field, where nine ``rpl_uop`` nets leave the pins on M3 and M5.
Detailed routing clears the overflow with no violation.

A trial after the tree moved both ends of every trunk that crosses the partition
row to one x between the pin fields (four buffers, by 6.6 to 14.0 um). Global
route then had no vertical overflow, but three single-track horizontal overflows
on M2 and M4 appeared elsewhere in the south band (x = 467, 487 and 538 um), so
the total stayed at 3. The south band's M2 and M4 run near their capacity among
the return mux's cells, so moving the trunk only moves the overflow. The trial
was not kept; the band's horizontal track budget is the next thing to fix.

Latency
-------

Review cases 18 and 19 were searched with the events model and a bench search
(``replay_cases``). The arbiter now serves first groups by flush cohort, oldest
first, for the three cycles in which a group can still leave within eight cycles
of its flush. The worst first group in the bench is 8 cycles, and the models pass
with the bound of 8 and fail with 7 (``make model``, 12 runs as expected in
15 minutes on this layout's commit)::

    events-three-threads: pass (795204 states, 12627512 rules fired in 161s)
    events-three-threads-tight: fails as expected: ... first replay group later than the bound

One case cannot be bounded by any arbiter: a grant in the sixth cycle lost to a
later flush of the granted thread. It stands in ``signoff/pending`` as
``latency-bound``.

Other fixes
-----------

The late change's patch no longer applied to ``model/Makefile`` after the
three-thread runs; its hunks were written again from the present file.
``make signoff`` now runs independent steps side by side at fixed core counts.
