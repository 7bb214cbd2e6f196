Run 022: threshold-voltage trims of the top's clock cells, against the bound between the levels
==============================================================================================

Every top register that exchanges data with a partition must be clocked at most
40 ps before and 15 ps after that partition's registers' mean, and the goal is
10 ps of room to both bounds at SS and FF in all eight placements. Run 019 left
1.3 ps to the early bound (``u_thread_3`` at SS) and 6.9 ps to the late one
(``u_thread_4`` at FF). Runs 017 and 020 moved the partitions' clocks, by new
wires or by a tree of their own, and each change of wiring moved the rest of
the flow with it.

This run keeps the top's tree and its wires as they are and changes only the
threshold voltage of clock cells, on the routed top before its hold repair
(``flow/clock_trims.tcl``, sourced by ``flow/route_hold.tcl``). A cell of
another threshold voltage has the same layout, so nothing is routed again.

What a trim moves
-----------------

Measured on run 019's routed top with the flow's extraction, a leaf buffer
(``clkbuf_leaf_5_core_clk``, ``BUFx12f``, which clocks ``u_thread_0`` and
``u_thread_1``) moved its partitions by:

.. list-table::
   :header-rows: 1

   * - Threshold voltage
     - SS
     - FF
   * - SL (as built)
     - 0
     - 0
   * - L
     - +4.0 ps
     - +1.3 ps
   * - R
     - +10.8 ps
     - +3.5 ps

A trim moves SS about three times as far as FF. That suits the bounds, since
the top's registers lie further ahead of the partitions at SS (up to 38.7 ps)
than at FF (28.6 ps): delaying the early top registers gains room at SS and
costs little at FF. The tree is built of SLVT buffers, so a trim can only
delay, except at the clock gates, which are RVT.

The script
----------

For each partition the script collects the top registers in the fan-in of its
inputs and the fan-out of its outputs, 1,106 per partition, as flat timing
does. Each register and each partition gets the list of trimmable cells on its
clock path (buffers and clock gates that come in R, L and SL), and registers
that share that list are kept as one group with their earliest and latest
arrival. A partition's registers' mean is the arrival at its clock pin plus its
view's clock tree delay. The shift of each cell at each threshold voltage is
measured at one pin that it clocks, then a greedy search changes one cell at a
time while the score rises. The score adds up, for each partition and corner,
the least room to both bounds up to a goal of 15 ps
(``clock_trim_goal``), a quarter of the shortfall of every group under the
goal, and a small cost per changed cell. The search repeats from the measured
arrivals until no cell changes (two rounds here).

Trials
------

Figures are the script's own (flow extraction), on run 019's routed top,
unless a line says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Trial
     - Change
     - Result
   * - 1
     - Only cells that drive registers or partition buffers (114 cells);
       score from the least rooms alone
     - 58 cells trimmed, 10.6 ps of least room (``u_thread_3``, SS,
       early). The least room moves only once every group at that end has
       moved, which a search of one cell at a time does not see.
   * - 2
     - Trial 1 with the groups' shortfall in the score
     - 56 cells trimmed, 12.7 ps. Built to the final layout: 394 hold
       cells. Flat timing with sign-off's extraction of the top (the
       partition with the flow's) gave 8.7 ps of room at ``u_thread_4``, FF,
       late. The counters' event registers of each thread came 6.3 ps after
       that partition's mean there, 5 ps later than the flow's extraction put
       them, and neither their buffer (SL) nor the partition's (R) had a step
       left.
   * - 3
     - Every buffer and clock gate on the way to those registers and to the
       partitions (216 cells)
     - 13 cells trimmed, 14.7 ps (``u_thread_4``, SS, late). Taken, below.
   * - 4
     - Trial 3 with a goal of 20 ps
     - 30 cells trimmed and 13.6 ps: the search traded the least room for
       the others. Not taken.

Trial 3 trims two partition buffers and eleven cells of the top's tree::

    clkbuf_1_0_0_core_clk, clkbuf_2_3_0_core_clk, clkbuf_3_4__f_core_clk,
    clkbuf_5_3_0_core_clk, clkbuf_leaf_7_core_clk, clkbuf_leaf_4_core_clk,
    clkbuf_leaf_40_core_clk, clkbuf_0__07545_                  to L
    clkbuf_10_4__f_core_clk, clkbuf_5_6_0_core_clk, clkbuf_6_3_0_core_clk,
    partition_clock_buffer_u_thread_4,
    partition_clock_buffer_u_thread_6                          to R

``clkbuf_1_0_0_core_clk`` clocks the east half of the top, and
``clkbuf_0__07545_`` the decode input registers behind their clock gate.

Trial 3 on sign-off's extraction
--------------------------------

Trial 3 was built through the final layout, sign-off was run on it with
``--only parasitics,slack,clocks,electrical`` (all four passed), and flat
timing was run with sign-off's extraction of both levels.

.. list-table:: Top registers before / after each partition's registers' mean (ps), flat timing, sign-off's extraction, bounds 40 / 15
   :header-rows: 1

   * - Placement
     - Run 019, SS
     - Run 019, FF
     - Trial 3, SS
     - Trial 3, FF
   * - ``u_thread_0``
     - 31.3 / -9.8
     - 21.6 / -2.1
     - 22.2 / -9.4
     - 20.2 / -1.2
   * - ``u_thread_1``
     - 36.6 / -10.3
     - 21.9 / -2.4
     - 22.5 / -8.6
     - 20.4 / -1.4
   * - ``u_thread_2``
     - 37.8 / -16.6
     - 27.7 / -8.4
     - 22.5 / -6.6
     - 23.9 / -4.9
   * - ``u_thread_3``
     - 38.7 / -17.1
     - 28.6 / -9.0
     - 23.4 / -10.6
     - 24.7 / -5.9
   * - ``u_thread_4``
     - 22.7 / 6.8
     - 11.5 / 8.1
     - 19.2 / -1.0
     - 13.4 / 4.3
   * - ``u_thread_5``
     - 36.9 / -7.3
     - 24.1 / -5.4
     - 22.6 / -5.3
     - 22.2 / -5.5
   * - ``u_thread_6``
     - 31.6 / -6.5
     - 16.1 / 3.1
     - 24.9 / -7.9
     - 16.5 / 2.2
   * - ``u_thread_7``
     - 37.4 / -5.9
     - 26.2 / -7.5
     - 21.9 / -6.2
     - 21.2 / -4.7

The least room is 15.1 ps to the early bound at SS (``u_thread_6``) and
10.7 ps to the late one at FF (``u_thread_4``, the counters' event registers
again, 5.3 ps later than the flow's figure of -1.0 ps).

.. list-table:: What else moved
   :header-rows: 1

   * - Figure
     - Run 019
     - Trial 3
   * - Top setup at SS, sign-off
     - +140.4 ps
     - +154.4 ps
   * - Top hold at FF, sign-off
     - +12.9 ps
     - +14.8 ps
   * - Flat timing, setup at SS / hold at FF
     - +120.3 / +12.9 ps
     - +133.4 / +12.9 ps
   * - Least budget margin, setup / hold
     - 93.3 ps (``rpl_req``) / 7.7 ps (``occ_rows``)
     - 115.7 ps (``rpl_req``) / 15.0 ps (``rst_n``)
   * - Top's hold cells (decode, flush and retirement, scan)
     - 320 (205, 104, 11)
     - 576 (461, 106, 9)

The decode input registers are the early end for every partition at SS, and
the trims clock them 11.7 ps later at SS and 3.5 ps later at FF. Their inputs
then need more delay for hold against the ports' minimum delays: 556 of the
574 cells of the routed repair pad an end under the 15 ps margin at FF (292 of
318 in run 019, from ``reports/5_hold.cells.txt``), and the decode class grew
from 205 to 461 cells. The figures of this table rest on one build; the record
run of this design follows as run 023.

Decision
--------

Taken at ``1709579``. The flow's extraction and sign-off's differ by up to
5 ps on single registers (the counters' event registers, whose clock crosses
the partition row twice in a channel), so the script's 14.7 ps left 10.7 ps on
sign-off's extraction. Not checked: an extraction in the flow closer to
sign-off's. Setting the cut layers' resistance before the flow's extraction
changed no figure of its SPEF, so the difference lies elsewhere.
