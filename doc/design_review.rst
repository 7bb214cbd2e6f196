DTB design review
=================

The plan was reviewed against the requirements by working concrete cases
through it, and the plan was then fixed as listed below. Cases 18 and 19 were
found after the plan was fixed. Cases 20 to 26 come from one more round, on
the replay choice after a lost grant (the DTB design plan, section "Lost
grants"), given the requirements and the plan alone. That round also worked
through a shorter pipeline with four return cycles, a choice after the south
register between two register sets, and a narrow second path for the first
micro-op, and found that each loses to a flush of eight threads or needs
partition pins and band wires that the frozen floorplan does not have. The tests are
runs of the testbench (``+test=NAME``), and the random run uses seeds 1 to 4.

.. list-table::
   :header-rows: 1
   :widths: 4 32 10 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - Row 20 (tag ``0x140``) retires one cycle before a memory-ordering flush
       names it. No live row matches, nothing is replayed, and the thread waits
       for an ``rpl_last`` that never comes. A shift of one cycle turns the
       same traffic into the erratum case.
     - serious
     - The partition keeps the last freed tag, and a flush that names it acts
       from the head. The late change adds the retiring row's tag to the
       compare.
     - ``+test=flush_cases`` (row retired 1 and 5 cycles before the flush,
       both kinds). The collision itself is ``+test=collision``, in the run
       list of the changed design only. ``make eco-collision`` runs it on
       both partition netlists: it fails on the frozen one and passes on the
       changed one.
   * - 2
     - A memory-ordering flush names the youngest micro-op, or matches
       nothing. No group is sent, so neither the decoder nor the stall is ever
       released.
     - serious
     - The thread sends one empty group with ``rpl_first`` and ``rpl_last``
       at the first-group latency, and the stall's replay term ends on it.
     - ``+test=flush_cases``. Every run checks one ``rpl_last`` for each
       memory-ordering flush that no later flush ends.
   * - 3
     - The last group of a running replay leaves with ``rpl_last`` in the
       cycle after a new flush of the same thread, and the decoder resumes
       before the new replay has started.
     - serious
     - A group in the cycle after a flush belongs to the ended replay and
       releases nothing, and no later group of that replay appears.
     - ``+test=replay_cases``
   * - 4
     - An enable is cleared under traffic. The stall arrives a cycle late, two
       legal groups are dropped while rename keeps them, their retirements
       later hit an empty thread, and the occupancy wraps. A watermark below
       the safe minimum does the same.
     - serious
     - Only groups that break the link rules are dropped, a disable acts
       through ``dec_stall`` alone, the watermark is clamped to 2 in hardware,
       and a retirement on an empty thread is ignored and counted.
     - ``+test=link_rules`` (disable in mid-traffic, watermark written as 0
       and 1, retirement on an empty thread), ``+test=config``. Every run
       checks that no legal group reaches a full thread.
   * - 5
     - A core reset alone clears the core side of a toggle crossing, so the
       configuration is not sent again and the core runs on defaults.
       Back-to-back writes 2.5 ns apart overlap the core's capture, so a
       watermark going from 32 to 31 can be taken as 0 or 63.
     - serious
     - Request and acknowledge handshake with the data held, wait states for
       a write while a transfer is pending, the core's reset state seen in the
       fabric (ERROR, sending again, realigned handshakes), and one transfer
       after each fabric reset.
     - ``+test=config`` (back-to-back writes), ``+test=core_reset``,
       ``+test=fab_reset``
   * - 6
     - With a synchronizer on ``fab_rst_n``, a write in the first cycle after
       the reset is answered OKAY but has no effect.
     - serious
     - ``fab_rst_n`` resets the fabric flops directly as a synchronous reset,
       with an input budget of its own.
     - ``+test=fab_reset`` (a write and two reads in the first ``fab_clk``
       cycle after ``fab_rst_n`` rises)
   * - 7
     - A flush names slot 1 of a row that holds two micro-ops. The replay
       starts at the empty slot 2, the first group is empty, and the first real
       group follows without ``rpl_first``.
     - minor
     - The start uses the row's slot-valid bits and moves to slot 0 of the
       next row.
     - ``+test=flush_cases`` (last slot of a partial group)
   * - 8
     - A flush at slot 0 of a full row replays 3, 4, 4 and 4 micro-ops in four
       cycles, below four per cycle.
     - minor
     - None, because a replay reproduces the stored groups. The figure is
       measured on full groups, and the rate after a mid-group flush is
       reported as well.
     - ``+test=workload`` (``replay_uops_per_cycle`` and the mid-group rate)
   * - 9
     - A pipeline station on the flush wires alone lets a flush and the next
       retirement reach a partition together, which gives the erratum on
       ordinary traffic.
     - minor
     - A station goes on the return path, or on the decode, flush and
       retirement paths together.
     - ``+test=random`` (model comparison of every partition), flat timing
       at sign-off
   * - 10
     - About 126 mW with one feed point per pad gives about 2.9% drop at the
       top against its share of 2.0%. A partition pitch of 78 um against the
       40 um feed grid gives every placement a different feed distance.
     - serious (estimate)
     - Each feed is the M9 strap segments under its 16 um pad, M7 straps run
       over every SRAM column, and the split is 2.2% top and 0.8% partition.
       The planned 80 um pitch would leave the partition at 46.6%
       utilization, so the pitch is 60.048 um, on the strap grid but not on
       the pad grid. The feeds then alternate between two positions relative
       to the partitions. Open until the IR analysis covers both.
     - IR sign-off at both levels, and the script that adds the two levels per
       rail (not run yet)
   * - 11
     - The top's limits give no SRAM power, so the top's IR run might load the
       partitions with logic power only.
     - minor
     - None needed. The top counts each partition with its own run's power,
       SRAMs included, because the partition's timing views carry no power
       tables.
     - Top power report in sign-off
   * - 12
     - Four SRAMs with 2 um halos between them need 122 um, more than the
       120 um partition height first estimated.
     - minor
     - The SRAMs of a column abut, with one keep-out around the column, and
       the core is at least 116 um tall (126.09 um as built).
     - Floorplan check in CI (keep-outs, macro orientation)
   * - 13
     - A branch in a replayed row mispredicts during the replay. The flush
       ends the replay, no ``rpl_last`` follows, and ``dec_stall`` stays high
       for good.
     - serious
     - A misprediction flush clears the replay term and the replaying state.
       A memory-ordering flush ended by a later flush has no ``rpl_last`` of
       its own.
     - ``+test=replay_cases`` (misprediction during a replay)
   * - 14
     - After a flush at slot 1 of row A B C D, C and D return on lanes 0 and 1
       and rename cannot tell their stored slots. A misprediction at C then
       names slot 0 and removes B as well.
     - serious
     - New port ``rpl_slot``, the stored slot of lane 0. ``fl_slot`` always
       names the stored slot.
     - ``+test=flush_cases`` (``rpl_slot`` of shifted first groups),
       ``+test=replay_cases``
   * - 15
     - A row replayed in part is retired once for each rename group, and the
       second pulse frees the next live row.
     - serious
     - One ``ret_valid`` per stored row, after all its slots, replayed ones
       included, have completed. This is a rule for the retirement unit.
     - ``+test=replay_cases`` (retirement after a mid-row replay). The
       testbench retires by this rule in all runs.
   * - 16
     - One flush names all eight threads, seven at their youngest micro-op.
       The empty groups win the arbiter first, the one real first group can
       leave seven cycles late, and the latency figure counts the first empty
       group instead.
     - serious
     - A new first group with micro-ops is granted before an empty one, and
       the latency is also measured to the first group with a non-zero mask.
     - ``+test=replay_cases`` (threads 0 to 6 at their youngest micro-op,
       thread 7 with rows), ``+test=workload``
       (``flush_to_first_uop_cycles``)
   * - 17
     - A core reset of about one core cycle falls between two fabric clock
       edges. The fabric misses it and does not send the configuration again,
       so the core runs on defaults while the registers read the programmed
       values.
     - serious
     - The core domain keeps a reset-seen flag until the fabric acknowledges
       it, and the flag starts the new transfer and the realignment.
     - ``+test=core_reset`` (one-cycle reset pulse)
   * - 18
     - A flush in cycle c names threads 0, 2, 3, 5, 6 and 7, of which 0, 5
       and 7 have micro-ops to replay. A flush in c+4 names 0, 6 and 7 and
       cuts thread 0's first group, granted in c+4. In round-robin, thread
       5's first group waits behind the empty groups of threads 2 and 3, and
       the first flush's first micro-op leaves in c+9.
     - serious
     - The first groups of one flush form a cohort, and the oldest cohort
       that has not been served goes first for three cycles, its groups with
       micro-ops ahead of its empty ones. A cut grant leaves the cohort
       unserved, so thread 5's group leaves in c+7 whatever the later flushes
       are. With a flush in every cycle and cut grants the first group of
       every flush leaves by c+8. Only a grant of c+6 that is lost to a flush
       of its thread in c+6 or c+7 can miss the bound, and no grant after c+6
       could meet it.
     - ``+test=replay_cases`` (a first group cut by a flush of its thread in
       c+4) and ``+test=flush_latency`` (the flush latency search: flushes in
       every cycle with cut grants and groups dropped at rename, every flush
       counted). Its directed pattern with a lost grant of c+6 leaves in c+9,
       and the search's largest, 20 cycles, comes from a pattern with a lost grant
       of c+6 (case 20).
       The protocol model checks the bound with no exception for two threads,
       and for three threads with reduced traffic; the lost grant of c+6
       needs four threads at least, beyond the model.
   * - 19
     - A flush names only threads whose first groups are empty while first
       groups of earlier flushes still wait in their stage registers. Waiting
       groups with micro-ops go ahead of it (rule 2), and once it waits itself
       it is served lowest thread first among the waiting empty groups
       (rule 4). The empty first group could leave more than 8 cycles after
       its flush.
     - minor
     - The same cohort rule. An empty-only flush forms a cohort of its own,
       which goes ahead of younger cohorts and of waiting first groups, so its
       empty group leaves by c+8 under the same exception as case 18.
     - ``+test=flush_latency`` (an empty-only flush between flushes with
       micro-ops in every cycle, in the flush latency search). The runs other
       than ``flush_latency`` give at most 7 cycles to a first group.
   * - 20
     - A flush in c names threads 0, 1 and 2 with micro-ops, a flush in c+1
       names thread 3, thread 0 is flushed again in c+5 and thread 1, granted
       in c+6, in c+6. No grant after c+6 reaches ``rpl_`` by c+8, so thread
       2's first group leaves in c+9, and with a new first group of another
       thread in each later cycle up to c+12 it leaves in c+19.
     - serious
     - None within the frozen floorplan. Choosing the group in the return
       cycle needs every waiting first group offered and chosen from the
       port's flushes of that cycle, and the one design that does this misses
       setup by 298.2 ps at placement. The requirement is recorded as missed,
       and the design has no bound for such a flush.
     - Run 016 (three designs placed). ``+test=flush_latency`` (directed
       lost-grant cases and the latency search); the top's goals on the
       largest latency stay open in ``signoff/pending``.
   * - 21
     - A flush in c names threads 0, 1 and 2, a flush in c+2 names thread 4,
       thread 0 is flushed again in c+4 and thread 1 in c+6. As the plan read,
       the cohort counts as served in c+6, thread 4 takes c+6, and thread 2
       leaves in c+9 without a lost grant of c+6.
     - serious
     - No change of the design: the arbiter counts a cohort as served in c+6
       only by a grant of c+4 that outlived both flushes, so it grants thread
       2 in c+6 and it leaves in c+8. The plan now states the rule.
     - ``+test=flush_latency`` (this case, directed)
   * - 22
     - The plan does not say whether a first group that reaches rename and is
       dropped there counts. If it did, a south register that stopped
       cancelling cut groups would meet the figure for every lost grant of
       c+6 with a flush in c+6.
     - serious
     - A first group counts only when rename keeps it, since a dropped group
       belongs to an ended replay and restarts no micro-op. The plan and the
       interface specification say so.
     - The testbench's latency figures count kept groups only
       (``+test=flush_latency``).
   * - 23
     - The plan's argument covered only designs with one group chosen a
       cycle ahead on each chain. A design whose stages 3 and 4 choose in the
       return cycle and whose other stages are chosen a cycle ahead passes
       it, and fails: threads 5, 6 and 7 flushed in c, the offered thread
       flushed again in c+5 and c+6, and a flush in c+2 of threads 0, 1 and 2
       whose offered threads are flushed again in c+8 and c+9; its third
       thread leaves in c+11.
     - minor
     - The argument now rests on a flush that older flushes leave with only
       its last return cycle, in which every waiting first group must be
       offered.
     - By hand, not simulated (run 016)
   * - 24
     - The failing case given for design 2 was wrong: thread 6, granted in
       c+5 after thread 5's group was cut, leaves in c+7 and meets the bound.
     - minor
     - Corrected to threads 0, 5, 6 and 7 flushed in c, thread 0 again in
       c+5, thread 5 in c+6 and thread 6 in c+7; thread 7 leaves in c+9.
     - By hand from the design's patch, not simulated (run 016)
   * - 25
     - Design 1's timing sum did not add up: 266 + 90 + 249 ps misses 482 ps
       by 123 ps, not 147 ps.
     - minor
     - The figures were taken again from the path: 24 ps at the port, 267 ps
       of repeaters, 90 ps of fan-out and 251 ps along the chain, 149 ps over.
     - Run 016
   * - 26
     - The plan had the flush bit cross the strip from the east end, and gave
       only the freeze as the reason why the flush pins cannot move to the
       middle.
     - minor
     - The bit enters at the west edge. The requirements put the flush pins
       on the west edge, and the freeze fixes the outline and bands.
     - None needed (text)
