Run 020: a clock tree of the partitions' own, against the bound between the levels
===================================================================================

Every top register that exchanges data with a partition must be clocked at most
40 ps before and 15 ps after that partition's registers' mean, and the goal is
10 ps of room to both bounds at SS and FF in all eight placements. That leaves
a window of 35 ps, into which the spread of those top registers must fit
together with any error in where the partition's mean lands. Run 019 met the
bounds with 1.3 ps of room to the early one and 6.9 ps to the late one.

Two things used the window in run 019 (flat timing, sign-off's extraction,
SS). The partitions' registers lay 21.0 ps apart (352.1 ps at ``u_thread_4`` to
373.1 ps at ``u_thread_3``), because the tree builder hung the eight partition
buffers on six leaf nets of its own tree, reached at different times. And the
top's registers that exchange data with one partition spread over 21.2 to
31.5 ps. The early end is the return registers, ``thread_ret_valid`` and, at
FF, the flush registers behind their clock gates. The late end is
``enq_valid``, ``thread_fl_valid``, the occupancy registers of the stall unit
and the event registers of the counters, a few registers of each thread. The
512 return registers alone spread over 9 ps.

We tried giving the partitions a tree of their own and setting each one
against its top registers at the routed stage. The last form of it is
``runs/020_partition_clock_tree/design.patch`` on 0cdd3a1; ``make
final-dtb_top`` and ``make flat-timing`` rebuild it. The partition is not
changed. Figures are flat timing with the flow's extraction (``5_hold.spef``)
unless a line says otherwise, and flow figures come from the stage logs. No
sign-off check was run on any of these layouts.

The design
----------

The partitions' clock buffers stay off the builder's tree. In the rows over
them stands a tree balanced by construction: two buffers at the middle of the
row, of each half and of each pair, one for the branch to the west and one for
the branch to the east, so that every net runs from one driver to one place.
Its root takes the net after the builder's root buffer through a chain of
buffers. At the routed stage, before hold repair, each partition's own buffer
and the buffer that drives it take the threshold voltages (R, L or SL, nine
pairs) that leave the most room to both bounds at both corners, measured from
the partition's clock pin with the clock tree delay of its view. A cell of
another threshold voltage has the same layout, so no wire is drawn again.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Trial
     - Change
     - Result
   * - 1
     - One net for each level of the partitions' tree, root on the clock
       port's net, builder target 30 ps
     - Partitions' pins 190.1 to 195.6 ps (flow, SS). The builder, without
       the partitions, spread the top's registers over 40 ps (``u_thread_0``:
       15.0 ps before to 25.4 ps after), and the late bound failed in all
       eight placements at SS.
   * - 2
     - Builder target 15 ps, the late bound
     - The top's registers of one partition within 19 to 31 ps, but the
       shared nets routed unevenly: partitions' pins 184.1 to 197.6 ps.
   * - 3
     - One net for each branch
     - Pins 176.7 to 181.7 ps. The root pair on the port's own net, which has
       the inputs' driving cell (``BUFx2``), made the whole top tree 24 ps
       later (registers' mean 385.0 ps against 361.5 ps in trial 4, flow,
       SS).
   * - 4
     - Root after the builder's root buffer, no chain
     - Partitions 357.5 to 364.8 ps (SS). Top registers 3.6 to 13.8 ps
       before and 12.3 to 22.5 ps after the partitions' means at SS; the
       late bound failed in six placements. One delay for all eight would
       leave about 8 ps of room at best, by these arrivals.
   * - 5
     - Builder target 10 ps
     - The same tree as at 15 ps: the builder keeps 45 ps back and built to
       a skew of 14.2 ps in both.
   * - 6
     - After the tree, a top register that the estimates put over 10 ps
       after the others moves to an earlier leaf net nearby
     - The estimates put few of the late registers late (``enq_valid`` and
       the occupancy were not), and 3 of 668 moved. Dropped.
   * - 7
     - A new trim buffer ahead of each partition's buffer, its cell chosen at
       the routed stage among 15 sizes and threshold voltages, and routed
       again
     - The flow predicted 6.5 to 11.8 ps of room, but the new routes moved
       the partitions by up to 9 ps: 1.3 ps of room (``u_thread_1``, SS,
       early).
   * - 8
     - The design above, chain of one ``BUFx12f``
     - Least room 9.8 ps (``u_thread_7``, FF, late) and 10.3 ps at SS
       (``u_thread_5``, early). Flat timing failed on setup and on a budget,
       below.
   * - 9
     - The builder at 30 ps with the partitions' buffers as its sinks, as in
       run 019, then the buffers moved to their own tree and the builder's
       buffers left without loads removed; no chain
     - The top's tree as in run 019 (registers' mean 338.7 ps against
       337.3 ps, flow, SS), 517 to 599 hold cells, but the partitions came
       too late for the early bound even with the fastest trims: 7.8 to
       14.6 ps of room by the flow's figures. Flat timing was not run.
   * - 10
     - Trial 8 with the paths out of the partitions held to their output
       budgets less the early bound in the flow (``set_max_delay
       -ignore_clock_latency`` from the partitions' output pins, which cuts
       their clocked check there)
     - The top's tree came out 14 ps later after the tree (registers' mean
       375.7 ps against 361.4 ps, flow, SS), and after routing its registers
       lay 13.6 to 54.8 ps before the partitions' means at SS, past the early
       bound in every placement even with the fastest trims. The cause of
       the later tree was not traced. Flat timing was not run.

The routed stage's choice in trial 8, flow figures::

    clock: u_thread_5 before trimming, 1106 top registers before/after in ps: ss 20.9/7.8, ff 13.1/6.5, least room 7.2
    clock: u_thread_5 trimmed with BUFx12f_ASAP7_75t_L and BUFx12f_ASAP7_75t_L, before/after in ps: ss 29.4/-0.7, ff 16.1/3.5, least room 10.6
    clock: u_thread_7 trimmed with BUFx12f_ASAP7_75t_R and BUFx12f_ASAP7_75t_SL, before/after in ps: ss 26.8/0.0, ff 15.1/5.2, least room 9.8

.. list-table:: Top registers before / after each partition's registers' mean (ps), bounds 40 / 15
   :header-rows: 1

   * - Placement
     - Run 019, SS
     - Run 019, FF
     - Trial 8, SS
     - Trial 8, FF
   * - ``u_thread_0``
     - 31.3 / -9.8
     - 21.6 / -2.1
     - 27.3 / -6.1
     - 11.7 / 3.0
   * - ``u_thread_1``
     - 36.6 / -10.3
     - 21.9 / -2.4
     - 26.7 / -1.1
     - 13.0 / 5.1
   * - ``u_thread_2``
     - 37.8 / -16.6
     - 27.7 / -8.4
     - 26.9 / -4.3
     - 12.6 / 1.4
   * - ``u_thread_3``
     - 38.7 / -17.1
     - 28.6 / -9.0
     - 27.0 / -3.8
     - 14.5 / 1.6
   * - ``u_thread_4``
     - 22.7 / 6.8
     - 11.5 / 8.1
     - 25.1 / 1.6
     - 12.5 / 2.4
   * - ``u_thread_5``
     - 36.9 / -7.3
     - 24.1 / -5.4
     - 29.7 / -1.0
     - 16.2 / 3.3
   * - ``u_thread_6``
     - 31.6 / -6.5
     - 16.1 / 3.1
     - 27.8 / 1.0
     - 16.5 / 2.2
   * - ``u_thread_7``
     - 37.4 / -5.9
     - 26.2 / -7.5
     - 27.0 / -0.3
     - 15.1 / 5.2

Run 019's columns use sign-off's extraction and trial 8's the flow's; the two
differed by 1 to 3 ps on these figures in run 017.

What trial 8 cost
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Trial 8
   * - Worst setup at SS (flat timing)
     - +120.3 ps
     - +76.9 ps, ``fl_valid[4]`` to ``u_flush_dist.thread_fl_valid[4]``
   * - Least budget margin, setup
     - 93.3 ps (``rpl_req``)
     - -48.0 ps, 898.0 against 850.0 at ``u_thread_1/rpl_more``
   * - Top's hold cells
     - 320
     - 662, 512 of them on ``enq_uop``

The partitions are clocked 17.8 ps after the top's registers' mean in trial 8
(flow, SS), where the late bound needs them, but after the tree the estimates
put them 4.3 ps before it, so the repair after the tree saw the paths out of
the partitions 22 ps shorter than routing made them. The path from
``u_thread_1/rpl_more`` to ``u_replay_arb.grant[6]`` crosses 833 ps of the
top's logic and four rebuffers, against 606 ps from ``u_thread_1/rpl_more`` to
``grant[4]`` in run 019 (flow, SS). The decode hold cells and the input path
at ``thread_fl_valid[4]`` follow the builder's new tree; their causes were not
traced.

Decision
--------

Not taken: the top stays as in run 019, with 1.3 and 6.9 ps of room. The
partitions' own tree and the threshold-voltage trims at the routed stage place
each partition without new wires, and the partitions' means lay within 5.6 ps
at SS in trial 8, trims included, against 21.0 ps in run 019. What stands
between trial 8 and the goal is the rest of the flow. The paths out of the
partitions need to be held to their budgets in the flow, as the paths into
them are, and the repair after the tree needs the partitions' tree priced as
it is routed. The spread of the top's own registers of one partition (21 to
29 ps at SS in trial 8) leaves 6 to 14 ps of the window for everything else,
so the late registers of each thread may still need moving at the routed
stage.
