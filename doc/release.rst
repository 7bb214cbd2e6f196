DTB release notes
=================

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
----------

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
proofs.

Targets
-------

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
     - +161.0 ps at SS, +160.9 ps with the change (flow reports)
     - 008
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
----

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
