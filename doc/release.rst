DTB release notes
=================

Version 1.3.1
-------------

Version 1.3.1 is commit ``2e0a60e``. It is a maintenance release of 1.3 that
turns the RTL's assertions off in scan shift and corrects the interface
specification and the integration notes. The netlists, layouts and hand-off
views are those of 1.3. ``runs/signoff.csv`` comes from its record run (run
030), a ``make signoff SIGNOFF_RECORD=1`` from a clean clone with an empty
build folder. The release run (run 031) then ran ``make signoff
SIGNOFF_RELEASE=1`` once from a clean clone of ``13bfb37``, which adds that file,
records and documents to ``2e0a60e`` and changes none of the build's inputs.

The latency requirement is still missed, as in 1.2 (see `Version 1.2`_): the
top's two latency goals stay open at 20 cycles against 8.

Changes since 1.3
~~~~~~~~~~~~~~~~~

* In scan shift every clock gate is open and the registers hold chain data, so
  the RTL's checks judged state that means nothing until the next functional
  reset, and ``a_head_tag`` in ``dtb_row_state`` failed in the second shift
  cycle (run 029). Every assertion of both levels is now off while
  ``scan_en`` is high, and each module's checks start again only when the next
  reset of its clock domain has acted. ``dtb_replay_return`` takes ``scan_en``
  as an input for its check. Synthesis ignores assertions, and the netlists of
  both levels are the same as in 1.3.
* The testbench's fabric reset run (``+test=fab_reset +scan_shift``) takes the
  RTL through 600 cycles of shift with its assertions on, then resets both
  domains and checks traffic, a replay and every counter against the model.
  It fails on 1.3's RTL and passes on this one. Sign-off also runs it on the
  synthesized and final netlists.
* The DTB interface specification is corrected in eight places to match the
  design:

  * ``dec_stall`` is all zeros in reset, and the bullet that had it all ones
    is struck.
  * A new ``ENABLE`` copy acts on ``dec_stall`` one cycle before a new
    ``WATERMARK`` copy.
  * After a fabric reset alone the fabric sends its reset values seven
    ``fab_clk`` cycles after ``fab_rst_n`` rises.
  * The stall estimate uses ``occ_rows`` of cycle m-1.
  * The start of a flush compares the last freed tag from before a retirement
    in the same P1, and with the late change the retiring row's tag as well.
  * A replay in progress has no bound on its wait while first groups come in
    every cycle.
  * ``STATUS[1]`` also covers a configuration still to be sent after a reset.
  * Writes of ``STATUS`` or a counter and unmapped addresses get no wait
    states.

* The DTB integration notes add that at power-up ``fab_clk`` must run for at
  least one edge with ``fab_rst_n`` low before ``core_rst_n`` is released.
* The constraints, the flow, the outlines, the pins and the port budgets are
  those of 1.3.

Version 1.3 stays buildable from its commit: ``git checkout a8838ed`` in a
clean clone, then ``make signoff SIGNOFF_RELEASE=1`` with an empty build
folder, as run 028 did.

Signed off
~~~~~~~~~~

.. list-table:: Whole sign-off runs of the release (run 031)
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - ``dtb_thread``
     - SIGNOFF PASS, 29 checks passed
   * - ``dtb_thread.eco``, the changed partition
     - SIGNOFF PASS, 30 checks passed, ``base_layers`` kept in ``[frozen]``
   * - ``dtb_top``
     - SIGNOFF FAIL on ``goals`` alone (``bench_max_flush_to_replay_cycles``
       and ``bench_max_flush_to_first_uop_cycles`` 20, at most 8), 29 checks
       passed
   * - ``dtb_top.eco``, the top with the changed partitions
     - the same as ``dtb_top``

Without the release bars the same runs read SIGNOFF OPEN (run 030). The whole
run took 5,226 s, every other step passed, and the hand-off views came out
with the SHA-256 sums of 1.3's, the SPEFs aside, whose ``*DATE`` line differs.
Every target keeps the figure that 1.3 measured (see `Version 1.3`_).

Open
~~~~

* Everything that 1.3 left open (see `Version 1.3`_).
* The scan shift case tests the RTL's open clock gates and the recovery after
  the resets, while real chain data moves only in the netlist runs. It applies
  one order of resets after the shift, and on the fabric reset run it showed
  1.3's failure in the four threads that are enabled before the shift (run
  029).

Version 1.3
-----------

Version 1.3 is commit ``a8838ed``. It adds spare cells to both levels and
takes the late change as a change of metal only, on the partition's spares, so
that it could go in after the base masks are cut. ``runs/signoff.csv`` comes
from its record run (run 027), a ``make signoff SIGNOFF_RECORD=1`` from a clean
clone with an empty build folder. The release run (run 028) then ran ``make
signoff SIGNOFF_RELEASE=1`` once from a clean clone of ``56e89a7``, which adds
that file, records and documents to ``a8838ed`` and changes none of the build's
inputs.

The latency requirement is still missed, as in 1.2 (see `Version 1.2`_): the
top's two latency goals stay open at 20 cycles against 8.

Changes since 1.2.1
~~~~~~~~~~~~~~~~~~~

* Spare cells in clusters at both levels (``flow/spares.tcl``, after global
  placement): four in the partition (138 cells, 15.57 um²) and five at the top
  (132 cells, 14.04 um²), each among the registers of the logic that it serves
  and clear of the macros, the top's channels and the band rows next to the
  partitions. Gates are tied low with their outputs open, each cluster has two
  scan flops on its clock, in the chains and on the tree, and a tie-high cell.
  The partition's ``compare`` cluster holds the late change with cells to
  spare (DTB design plan, section "Spare cells"). Before, the partition had 34
  gates in one cluster, which could not build the change, and the top had none.
* The late change uses spares alone (``flow/eco_thread.tcl``). It takes 20
  spares and adds, moves, resizes and removes no cell, and the fill stays, so
  the changed partition's sign-off now holds its base layers to the frozen
  database. Where a needed kind of spare is missing the script stops and names
  the gate (``make eco-spares-case``). The flush compare keeps +140.7 ps of
  setup at SS on sign-off's extraction, against +211.4 ps with the new cells of
  1.2.1 (run 027).
* The top's routed stage takes its parasitics from OpenROAD's extraction of its
  DEF, the extraction that sign-off runs. The router's own extraction spreads a
  wire's coupling along it and read the top's clock arrivals up to 8.6 ps early
  (run 025), which is why 1.2.1's trims measured 14.7 ps of room where sign-off
  found 10.7.
* The clock trims may also give a partition's clock buffer a smaller drive in
  its place, and keep the tree's wire on its input (runs 025 and 026). Flat
  timing measures 13.9 ps of room to the early bound at SS and 10.3 ps to the
  late one at FF (run 027), within 0.3 ps of what the trims measured.
* The RTL, the constraints, the outlines, the pins and the port budgets are
  those of 1.2.1.

Version 1.2.1 stays buildable from its commit: ``git checkout 87264ee`` in a
clean clone, then ``make signoff SIGNOFF_RELEASE=1`` with an empty build
folder, as run 024 did.

Signed off
~~~~~~~~~~

.. list-table:: Whole sign-off runs of the release (run 028)
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - ``dtb_thread``
     - SIGNOFF PASS, 29 checks passed
   * - ``dtb_thread.eco``, the changed partition
     - SIGNOFF PASS, 30 checks passed, ``base_layers`` kept in ``[frozen]``
   * - ``dtb_top``
     - SIGNOFF FAIL on ``goals`` alone (``bench_max_flush_to_replay_cycles``
       and ``bench_max_flush_to_first_uop_cycles`` 20, at most 8), 29 checks
       passed
   * - ``dtb_top.eco``, the top with the changed partitions
     - the same as ``dtb_top``

Without the release bars the same runs read SIGNOFF OPEN (run 027). The whole
run took 4,494 s, every other step passed, and the layouts came out the same
as in run 027, byte for byte.

Targets
~~~~~~~

.. list-table:: Targets whose figures changed in version 1.3 (run 027)
   :header-rows: 1
   :widths: 26 22 38 14

   * - Target
     - Required
     - Measured
     - Run
   * - Core clock, setup at SS
     - 1.25 ns
     - partition +98.0 ps (changed +98.0), top +152.7 ps
     - 027
   * - Hold at FF
     - met
     - partition +11.5 ps (changed +11.5), top +15.5 ps
     - 027
   * - Partition utilization
     - core sized for 53%
     - 51.2% with the spares
     - 027
   * - SLVT share
     - at most 32% per level
     - 9.06% partition (changed 9.06%), 11.31% top
     - 027, make check-targets
   * - Static IR drop over both levels
     - 3% per rail
     - 2.064% VDD, 1.944% VSS
     - 027
   * - Flat timing across both levels
     - met, budgets and the skew bound held in all eight placements
     - setup +131.1 ps at SS, hold +11.5 ps at FF; least budget margins
       189.0 and 26.3 ps; skew at most 26.1 ps before and 4.7 ps after
     - 027

Open
~~~~

* The latency requirement, as in 1.2.
* Global route leaves 4 single tracks of overflow at the top (3 on M2, 1 on
  M4) and 2 in the partition (M2, M3), which detailed routing clears; it
  stands in ``signoff/pending`` as ``grt-overflow``.
* 659 hold cells at the top, 527 of them at the decode register inputs (576
  and 461 in 1.2.1). The decode registers are built up to 18 ps after the
  level's mean at FF, and neither a cost in the trims nor a lower hold margin
  moved them (run 025).
* The late change costs the flush compare about 80 ps on spares, most of it
  in the wire out to ``hit_inside``'s spare gate and back; the compare keeps
  +140.7 ps (run 027).
* The partition's mutants and flat timing's lockup latch, as in 1.2.

Version 1.2.1
-------------

Version 1.2.1 is commit ``87264ee``. It completes 1.2 with one layout
change: the routed stage of the top trims the threshold voltage of its clock
cells, so that the top's registers keep at least 10 ps of room to
both bounds on the skew between the levels in every placement, where 1.2 kept
1.3 ps. Its release run (run 024) built it from a clean clone with an empty
build folder and ran ``make signoff SIGNOFF_RELEASE=1`` once.
``runs/signoff.csv`` comes from the record run of ``1709579`` (run 023); the
commits from there to ``87264ee`` change records and documents alone.

The latency requirement is still missed, as in 1.2 (see `Version 1.2`_): the
top's two latency goals stay open at 20 cycles against 8.

Changes since 1.2
~~~~~~~~~~~~~~~~~

* The top's routed stage, before its hold repair, gives 13 of its clock
  buffers the LVT or RVT version of their cell (``flow/clock_trims.tcl``,
  run 022). The cells keep their layout, so no wire changes. Flat timing
  across both levels now measures 15.1 ps of room to the early bound (40 ps)
  at SS and 10.7 ps to the late bound (15 ps) at FF, against 1.3 and 6.9 ps
  (run 023).
* The same trims delay the top's registers at SS more than at FF. Setup at SS
  rose from +140.4 to +154.4 ps and hold at FF from +12.9 to +14.8 ps, and
  the least budget margins in flat timing from 93.3 to 115.7 ps for setup and
  from 7.7 to 15.0 ps for hold.
* The decode input registers are clocked 11.7 ps later at SS and 3.5 ps later
  at FF, so their inputs take 461 hold cells against 205, and the top 576 in
  all against 320.
* The north and south pin spans are computed from the port counts
  (``22450ad``). They come to 110 um, as 1.2 typed them in, and the layouts
  did not change.
* The RTL, the partition, the constraints, the outline, the pins and the port
  budgets are those of 1.2. The partition's layouts, frozen and changed, are
  the same byte for byte.

Version 1.2 stays buildable from its commit: ``git checkout 1038033`` in a
clean clone, then ``make signoff SIGNOFF_RELEASE=1`` with an empty build
folder, as run 021 did.

Signed off
~~~~~~~~~~

.. list-table:: Whole sign-off runs of the release (run 024)
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - ``dtb_thread``
     - SIGNOFF PASS, 29 checks passed
   * - ``dtb_thread.eco``, the changed partition
     - SIGNOFF PASS, 30 checks passed with ``[frozen]``
   * - ``dtb_top``
     - SIGNOFF FAIL on ``goals`` alone (``bench_max_flush_to_replay_cycles``
       and ``bench_max_flush_to_first_uop_cycles`` 20, at most 8), 29 checks
       passed, ``levels`` on the partition run included
   * - ``dtb_top.eco``, the top with the changed partitions
     - the same as ``dtb_top``

As in 1.2, the release bars allow nothing open, so the two goals fail the
top's runs there, and without the release bars the same runs read SIGNOFF OPEN
(run 023). The whole run took 4,764 s, and every other step passed, flat
timing across both levels, frozen and changed, included. The layouts came out
the same as in run 023, byte for byte, and the record check passed in all four
runs.

Targets
~~~~~~~

Every target of `Version 1.2`_ has the same figure in 1.2.1 but these, from
runs 023 and 024:

.. list-table:: Targets whose figures changed in version 1.2.1
   :header-rows: 1
   :widths: 26 22 38 14

   * - Target
     - Required
     - Measured
     - Run
   * - Core clock, setup at SS
     - 1.25 ns
     - partition +100.8 ps (changed +100.6), top +154.4 ps
     - 024
   * - Hold at FF
     - met
     - partition +12.1 ps (changed +12.1), top +14.8 ps
     - 024
   * - SLVT share
     - at most 32% per level
     - 9.19% partition (changed 9.17%), 5.42% top
     - 024, make check-targets
   * - Flat timing across both levels
     - met, budgets and the skew bound held in all eight placements
     - setup +133.4 ps at SS, hold +12.9 ps at FF; least budget margins
       115.7 and 15.0 ps; skew at most 24.9 ps before and 4.3 ps after
     - 024

Open
~~~~

* The latency requirement, as in 1.2.
* Global route leaves 4 single M4 tracks of overflow at the top and 1 in the
  partition, which detailed routing clears; it stands in ``signoff/pending`` as
  ``grt-overflow``.
* 461 hold cells pad the decode register inputs. They are clocked late against
  the reference register, and the trims clock them later still, since they are
  the early end of every partition's window at SS (runs 017 and 022).
* The flow's extraction and sign-off's differ by up to 5 ps on single
  registers' clocks (run 022), so the flow's 14.7 ps of room came to 10.7 ps.
* The partition's mutants and flat timing's lockup latch, as in 1.2.

Version 1.2
-----------

Version 1.2 is commit ``1038033``. Its release run (run 021) built it from a
clean clone with an empty build folder and ran ``make signoff
SIGNOFF_RELEASE=1`` once. ``runs/signoff.csv`` comes from run 019, a ``make
signoff SIGNOFF_RECORD=1`` of ``108645f``; the commits from there to
``1038033`` add records and documents and change none of the build's inputs.
The notes, records and README after ``1038033`` change none of them either.

Version 1.2 does not meet the latency requirement: a memory-ordering flush whose
grant in its sixth cycle is lost to a flush of the granted thread in that cycle
or the next sends its first group after 8 cycles, and the design has no bound
for such a flush. The top's sign-off shows this as its two latency goals, open
at 20 cycles against 8, and the rest of the sign-off passes.

Changes since 1.1
~~~~~~~~~~~~~~~~~

* No change to the RTL. The one functional change planned for 1.2 was to
  choose the replayed group in the return cycle, from the flushes on the port
  in that cycle, so that a lost grant of c+6 costs no cycle. Three designs were
  placed (run 016; DTB design plan, section "Lost grants"). The one that keeps
  the bound misses setup at placement by 298.2 ps, and the two that close
  timing (down to +24.1 ps) miss the bound, each with its failing case. The
  arbiter of 1.1 therefore stays, and so does the partition.
* The locked limits of the top bound the largest latency of every bench run
  (``bench_max_flush_to_replay_cycles`` and
  ``bench_max_flush_to_first_uop_cycles`` at 8). The testbench now counts every
  flush in its latency figures, has directed runs of the lost grants (in c+6
  and c+7, alone and with other cohorts waiting, with and without micro-ops)
  with assertions on the cycle of the first group, and sweeps 1,008 lost-grant
  patterns. The largest latency found is 20 cycles, a search result and not a
  bound (DTB interface specification, section "Latency bound").
* The design review of the replay choice is cases 20 to 26 of the design
  review table, each with its fix and the test or run that covers it.
* The top's routed hold repair pads only the ends under its margin, keeps
  113 ps of setup, and leaves the input ports' own nets alone, so that a cell
  goes on the branch to the register that needs it. Setup at SS went from
  +89.9 to +140.4 ps and the hold cells from 1,260 to 320, with hold at FF at
  +12.9 ps (runs 017, 019 and 021). ``reports/5_hold.cells.txt`` gives each
  cell with the hold paths that forced it.
* The hand-off SDC check compares every port group and clock pair at SS, with
  failing and unconstrained endpoint counts, and has failing cases for a lost
  AHB-Lite budget and a lost shift-mode exception beside the lost partition
  budget (run 019).
* The build reports the lockup latch's shift timing (``make
  lockup-report-dtb_top``) and the pins by edge (``make pin-spans``), each with
  a failing case. The SRAM pitch is computed from its LEF.
* The integrator's test program must pulse ``core_clk`` and ``fab_clk`` in
  separate capture cycles, which the top's shift-mode hold exception rests on;
  the DTB hand-off notes list it.

Two layout changes were tried and not taken: thinning the top's M5 via stacks
next to the partitions cut the global route overflow to 1 track but moved the
tree past the skew bound between the levels (runs 017 and 018), and a clock tree
of the partitions' own took the least room to that bound from 1.3 to 9.8 ps but
cost setup and the output budget of the replay requests (run 020).

Version 1.1 stays buildable from its commit: ``git checkout f93d8a5`` in a
clean clone, then ``make signoff SIGNOFF_RELEASE=1`` with an empty build
folder, as run 015 did. Its copy of the top's limits predates the two latency
goals, so against the current locked limits its lock check fails (``signoff
lock`` at ``f93d8a5``); its whole sign-off was not run again.

Signed off
~~~~~~~~~~

.. list-table:: Whole sign-off runs of the release (run 021)
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - ``dtb_thread``
     - SIGNOFF PASS, 29 checks passed
   * - ``dtb_thread.eco``, the changed partition
     - SIGNOFF PASS, 30 checks passed with ``[frozen]``
   * - ``dtb_top``
     - SIGNOFF FAIL on ``goals`` alone (``bench_max_flush_to_replay_cycles``
       and ``bench_max_flush_to_first_uop_cycles`` 20, at most 8), 29 checks
       passed, ``levels`` on the partition run included
   * - ``dtb_top.eco``, the top with the changed partitions
     - the same as ``dtb_top``

The release bars allow nothing open, so the two goals that ``signoff/pending``
lists fail the top's runs there; without the release bars the same runs read
SIGNOFF OPEN (run 019). The whole run took 4,147 s, and every other step
passed: the scan shift through all 34 chains and the known outputs after reset
on the frozen and the changed netlists, the collision test (failing on the
frozen partition, passing on the changed one), flat timing across both levels
with its failing case, the hand-off SDC check with its three failing cases,
the scan enable, lockup latch and pin reports with their cases, the targets,
and the equivalence proofs of the placed netlists. The layouts came out the
same as in run 019, byte for byte, and the record check passed in all four
runs.

Targets
~~~~~~~

.. list-table:: Targets against the figures of version 1.2
   :header-rows: 1
   :widths: 26 22 38 14

   * - Target
     - Required
     - Measured
     - Run
   * - Core clock, setup at SS
     - 1.25 ns
     - partition +100.8 ps (changed +100.6), top +140.4 ps
     - 021
   * - Hold at FF
     - met
     - partition +12.1 ps (changed +12.1), top +12.9 ps
     - 021
   * - Fabric clock
     - 2.5 ns
     - met
     - 021
   * - Flush compare reserve for the late change
     - at least 100 ps
     - +134.5 ps at SS, +134.4 ps with the change (flow reports); the
       partition is unchanged since
     - 014
   * - Enqueue and replay rate
     - 4.0 micro-ops per cycle
     - 4.000 each (3.974 after a mid-group flush)
     - 021, bench workload
   * - Flush to first replayed group
     - at most 8 cycles
     - 6 at the workload; missed after a lost grant of c+6, with no bound, 20
       cycles the largest found
     - 021, bench
   * - Partition utilization
     - 53%
     - 51.3%, the core sized for 53% (DTB design plan, section "Frozen
       outlines")
     - 014, partition unchanged since
   * - Strip outline, channels
     - 4:1, at most 10 um
     - 726.84 x 181.71 um, 2.808 um
     - frozen outlines
   * - SLVT share
     - at most 32% per level
     - 9.19% partition (changed 9.17%), 5.52% top
     - 021, make check-targets
   * - Static IR drop
     - 3% per rail (2.2% top, 0.8% partition)
     - partition 0.68% VDD, 0.67% VSS; top 1.38%, 1.27%; both levels 2.065%,
       1.944%
     - 021
   * - Flat timing across both levels
     - met, budgets and the skew bound held in all eight placements
     - setup +120.3 ps at SS, hold +12.9 ps at FF; least budget margins 93.3
       and 7.7 ps; skew at most 38.7 ps before and 8.1 ps after
     - 021
   * - Size
     - about 22,000 cells per partition and 15,000 top
     - 8,805 per partition, 19,550 top own at synthesis (89,990 in all)
     - 021
   * - Global route overflow
     - none
     - top 4 tracks, partition 1 (open)
     - 019, 021

Open
~~~~

* The latency requirement, as above. It stands in ``signoff/pending`` as the
  top's two goals.
* The skew between the levels keeps 1.3 ps to its early bound at SS and 6.9 ps
  to its late bound at FF, where 10 ps was sought (runs 017, 020 and 021).
* Global route leaves 4 single M4 tracks of overflow at the top and 1 in the
  partition, which detailed routing clears; it stands in ``signoff/pending`` as
  ``grt-overflow``.
* 205 hold cells pad the decode register inputs, which are clocked late against
  the reference register (runs 017 and 021).
* The north and south pin spans of 110 um are set in the top's settings, not
  computed. The commit after the release that computes them (``22450ad``) gives
  the same layouts.
* The SRAM write clock inverted is a partition mutant that no bench catches
  (run 014). At a release two reset mutants of the partition also survive,
  since a release counts the level's own bench alone.
* Flat timing's timer does not time the lockup latch's link in shift mode; the
  flow's timer does (``make lockup-report-dtb_top``), and sign-off finds no
  unconstrained endpoint in shift mode.

Version 1.1
-----------

Version 1.1 is commit ``f93d8a5``. It is a maintenance release of 1.0 that
corrects faults found in the 1.0 hand-off: the RTL stays frozen, the late change
stays an ECO on the routed partition, and the layouts, constraints, hand-off
views, checks and records change. Its release run (run 015) built it from a
clean clone with an empty build folder and ran ``make signoff
SIGNOFF_RELEASE=1``, after the run that renewed ``runs/signoff.csv`` (run 014).
The notes, records and README were committed after that commit and change none
of the build's inputs.

Changes since 1.0
~~~~~~~~~~~~~~~~~

* The top's setup margin. ``dec_mask`` had the kit's delay cell as its port
  buffer, although it feeds the drop rule before its register; the delay cell
  and two hold cells took the top's worst path at SS to +58.1 ps. It has a plain
  buffer now, the other delay-cell inputs were checked to reach flop D pins
  alone, and the top's setup at SS is +89.9 ps, held by the hold repair on the
  decode stage's steering inputs (run 014).
* Scan enable. Both shift SDCs held ``scan_en`` at 1, so its tree to every scan
  flop and clock gate was never timed. It is now free in shift mode with the scan
  budget against the shift clock, its setup at SS and hold at FF are signed off
  at both levels, the crossings' exception in shift mode gives the capture
  procedure as its reason, and ``make scan-en-report`` reports its tree and
  worst slacks (run 014).
* Hand-off SDCs. The four SDCs sourced a file of the sign-off installation and
  computed their budgets from the layout. The hand-off SDCs are now written out
  of a timing session on the final layout with every reference register named,
  and ``make handoff-sdc-check`` reproduces sign-off's worst setup and hold of
  each level and mode within 1 ps from the hand-off views alone, with a failing
  case. All eight figures pass (run 014).
* The skew bound between the levels is stated both ways (top registers at most
  15 ps after and 40 ps before a partition's registers' mean), the partition's
  minimum budgets and the top's flow take it from the partition's SDC, flat
  timing measures it in all eight placements at SS and FF and fails above it,
  and the top's clock tree is built to 30 ps, twice the late bound, chosen from
  builds at 15, 30 and 55 ps (run 014).
* Geometry is read from the design: the SRAM's size, the partition's outline,
  the M7 pairs over the SRAM columns and the IR feed points, with the layouts
  unchanged (run 011).
* The top's scan chains keep the flops of each clock gate together, which took
  the top's hold cells from 2,033 to 1,260 (runs 012 and 014).
* The clock trunks across the partition row run in the channels, and the
  partition keeps less of its M5 back, which cleared the vertical and M3
  overflow; 4 M4 tracks at the top and 1 in the partition remain (runs 013 and
  014).
* Records: the flush latency exception is measured at 19 cycles at worst in the
  bench's ``flush_latency`` run, the surviving SRAM write clock mutant is
  explained from the macro's timing, and every figure of the README, the
  hand-off notes and these notes names its run.

Version 1.0 stays buildable from its commit: ``git checkout 6653326`` in a
clean clone, then ``make signoff SIGNOFF_RELEASE=1`` with an empty build folder,
as run 010 did. Its layouts were built again that way (``make final-dtb_top``)
for the record of the top's setup margin in run 014; its whole sign-off was not
run again.

Signed off
~~~~~~~~~~

.. list-table:: Whole sign-off runs of the release (run 015)
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - ``dtb_thread``
     - SIGNOFF PASS, 29 checks passed
   * - ``dtb_thread.eco``, the changed partition
     - SIGNOFF PASS, 30 checks passed with ``[frozen]``
   * - ``dtb_top``
     - SIGNOFF PASS, 30 checks passed, ``levels`` on the partition run included
   * - ``dtb_top.eco``, the top with the changed partitions
     - SIGNOFF PASS, 30 checks passed, ``levels`` on the changed partition run included

The whole run took 4,527 s and passed all 24 steps. Every figure of the four
reports but the simulation times and the partition's mutant scores (counted on
the level's own bench alone at a release) equals run 014's, the record check
passed in all four, and the layouts came out the same as in
run 014, byte for byte. The project's own checks passed in the same run: the
scan shift through all 34 chains and the known outputs after reset on the
frozen and the changed netlists, the collision test (failing on the frozen
partition, passing on the changed one), flat timing across both levels with its
failing case, the hand-off SDC check with its failing case (all eight figures
within 1 ps), the scan enable report with its failing case, the targets, and the
equivalence proofs of the placed netlists (the steps are listed in run 015's
record).

Targets
~~~~~~~

.. list-table:: Targets against the figures of version 1.1
   :header-rows: 1
   :widths: 26 22 38 14

   * - Target
     - Required
     - Measured
     - Run
   * - Core clock, setup at SS
     - 1.25 ns
     - partition +100.8 ps (changed +100.6), top +89.9 ps
     - 014, 015
   * - Hold at FF
     - met
     - partition +12.1 ps (changed +12.1), top +17.0 ps
     - 014, 015
   * - Fabric clock
     - 2.5 ns
     - met
     - 014, 015
   * - Flush compare reserve for the late change
     - at least 100 ps
     - +134.5 ps at SS, +134.4 ps with the change (flow reports)
     - 014
   * - Enqueue and replay rate
     - 4.0 micro-ops per cycle
     - 4.000 each (3.974 after a mid-group flush)
     - 014, 015, bench workload
   * - Flush to first replayed group
     - at most 8 cycles
     - 6 at the workload, 8 at worst, with the one listed exception (19 cycles at
       worst in the latency search)
     - 014, bench
   * - Partition utilization
     - 53%
     - 51.3%
     - 014
   * - Strip outline, channels
     - 4:1, at most 10 um
     - 726.84 x 181.71 um, 2.808 um
     - frozen outlines
   * - SLVT share
     - at most 32% per level
     - 9.19% partition (changed 9.17%), 5.33% top
     - 014, make check-targets
   * - Static IR drop
     - 3% per rail (2.2% top, 0.8% partition)
     - partition 0.68% VDD, 0.67% VSS; top 1.38%, 1.27%; both levels 2.06%, 1.94%
     - 014
   * - Flat timing across both levels
     - met, budgets and the skew bound held in all eight placements
     - setup +67.9 ps at SS, hold +12.9 ps at FF; least budget margins 93.3 and
       8.6 ps; skew at most 38.4 ps before and 8.1 ps after
     - 014
   * - Size
     - about 22,000 cells per partition and 15,000 top
     - 8,805 per partition, 19,550 top own at synthesis (89,990 in all)
     - 014
   * - Global route overflow
     - none
     - top 4 tracks, partition 1 (open)
     - 014

Open
~~~~

* The first group of a memory-ordering flush can come after 8 cycles when the
  arbiter's grant in the flush's sixth cycle is lost to a later flush of the
  granted thread; the bench's latency search measures 19 cycles at worst. No
  arbiter can avoid it (DTB interface specification, section "Latency bound");
  it stands in ``signoff/pending`` as ``latency-bound``.
* Global route leaves 4 single M4 tracks of overflow at the top and 1 in the
  partition, which detailed routing clears; it stands in ``signoff/pending`` as
  ``grt-overflow`` (run 014).
* The SRAM write clock inverted is a partition mutant that no bench catches; no
  cycle-based simulation of this design can show it (run 014).
  At the release two reset mutants of the partition also survive, since only the
  partition testbench, which a release does not count, makes the one-cycle reset
  that shows them (run 015).
* Flat timing's timer does not time the lockup latch's link in shift mode; the
  flow's timer does (run 008), and sign-off finds no unconstrained endpoint in
  shift mode (run 014).

Version 1.0
-----------

Version 1.0 of the trace buffer is commit ``6653326``: the frozen RTL with the late
change as an ECO on the signed-off partition, and the top signed off again with the
eight changed partitions. The release run (run 010) built it from a clean clone with
an empty build folder and ran ``make signoff SIGNOFF_RELEASE=1``, which runs the four
whole sign-offs as ``signoff run --release`` together with the project's own checks.
The notes, the release record and the README were committed after that commit and
change none of the build's inputs.

Signed off
~~~~~~~~~~

.. list-table:: Whole sign-off runs of the release (run 010)
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - ``dtb_thread``
     - SIGNOFF PASS, 29 checks passed
   * - ``dtb_thread.eco``, the changed partition
     - SIGNOFF PASS, 30 checks passed with ``[frozen]``
   * - ``dtb_top``
     - SIGNOFF PASS, 30 checks passed, ``levels`` on the partition run included
   * - ``dtb_top.eco``, the top with the changed partitions
     - SIGNOFF PASS, 30 checks passed, ``levels`` on the changed partition run included

The whole run took 8,644 s, and the layouts and the hand-off views came out the
same, byte for byte, as in the closure run. The project's own checks passed in
the same run: the scan shift through all 34
chains and the known outputs after reset on the frozen and the changed netlists, the
collision test (failing on the frozen partition, passing on the changed one), flat
timing across both levels with its failing case, the targets, and the equivalence
proofs of the placed netlists (the steps are listed in run 010's record).

Targets
~~~~~~~

.. list-table:: Targets against the release's figures
   :header-rows: 1
   :widths: 26 22 38 14

   * - Target
     - Required
     - Measured
     - Run
   * - Core clock, setup at SS
     - 1.25 ns
     - partition +102.5 ps (changed +100.6), top +58.1 ps
     - 010
   * - Hold at FF
     - met
     - partition +12.2 ps (changed +12.3), top +17.1 ps
     - 010
   * - Fabric clock
     - 2.5 ns
     - met
     - 010
   * - Flush compare reserve for the late change
     - at least 100 ps
     - +161.0 ps at SS on the partition layout of runs 009 and 010 (flow reports, as
       run 013 recorded it), +160.9 ps with the change
     - 013, 007
   * - Enqueue and replay rate
     - 4.0 micro-ops per cycle
     - 4.000 each (3.974 after a mid-group flush)
     - 010, bench workload
   * - Flush to first replayed group
     - at most 8 cycles
     - 6 at the workload, 8 at worst, with the one listed exception
     - 010, bench
   * - Partition utilization
     - 53%
     - 51.3%
     - 010
   * - Strip outline, channels
     - 4:1, at most 10 um
     - 726.84 x 181.71 um, 2.808 um
     - frozen outlines
   * - SLVT share
     - at most 32% per level
     - 9.19% partition (changed 9.18%), 5.80% top
     - 010, make check-targets
   * - Static IR drop
     - 3% per rail (2.2% top, 0.8% partition)
     - partition 0.68% VDD, 0.67% VSS; top 1.38%, 1.27%; both levels 2.06%, 1.94%
     - 010
   * - Flat timing across both levels
     - met, budgets held in all eight placements
     - setup +45.6 ps at SS, hold +12.3 ps at FF; least budget margins 120.8 and 17.8 ps
     - 010
   * - Size
     - about 22,000 cells per partition and 15,000 top
     - 8,805 per partition, 19,553 top own at synthesis (89,993 in all)
     - 010
   * - Global route overflow
     - none
     - top 3 tracks, partition 4 (open)
     - 008, 009

Open
~~~~

* The first group of a memory-ordering flush can come after 8 cycles when the
  arbiter's grant in the flush's sixth cycle is lost to a later flush of the granted
  thread. No arbiter can avoid it (DTB interface specification, section "Latency
  bound"); it stands in ``signoff/pending`` as ``latency-bound``.
* Global route leaves 3 tracks of overflow at the top and 4 in the partition, which
  detailed routing clears (runs 008 and 009).
* The SRAM write clock inverted is a mutant that no bench catches, because no row is
  read in the cycle in which it is written. At the release two reset mutants of the
  partition also survive, since only the partition testbench, which a release does
  not count, makes the one-cycle reset that shows them (run 010).
* Flat timing's timer does not time the lockup latch's link in shift mode; the flow's
  timer does (run 008).
* The top's hold repair spends 654 of its 2,033 cells on scan links into the status
  counters, which are stitched across their clock-gated groups (run 008).

The hand-off is described in the DTB hand-off notes.
