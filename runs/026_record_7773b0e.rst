026: record run of 7773b0e, flat timing over the early bound
=============================================================

``make signoff SIGNOFF_RECORD=1`` from a clean clone of ``7773b0e`` with an
empty build folder, on 15 cores, with four trials of the top's routed stage
(run 025, trials 2 to 4, and the fix below) beside it at 4 threads. It took 4,618 s and failed two steps::

    signoff: 27 passed, 2 failed in 4618 s
    failed: flat-timing-eco flat-timing

The four whole sign-offs ended as expected::

    SIGNOFF PASS dtb_thread: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtb_thread.eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dtb_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN dtb_top.eco (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Top setup at SS read +151.0 ps and hold at FF +15.6 ps, the partition +98.0
and +11.5 ps. Every own check passed, with the collision test and the case
with the XNOR2 spares taken out.

What failed
-----------

Flat timing, frozen and changed, at SS::

    skew between the levels, top registers before/after each partition's mean in ps, bounds 40/15:
      thread_0 32.7/-13.0, thread_1 28.8/-9.1, thread_2 33.9/-12.7, thread_3 29.4/-9.7,
      thread_4 27.5/-7.8, thread_5 26.0/-6.3, thread_6 26.8/-7.0, thread_7 41.6/-17.4
    FAIL: func SS skew between the levels at u_thread_7: a top register 41.6 ps before the partition's, above the bound of 40 ps

The clock trims had measured 25.7 ps at partition 7 (run 025, trial 2). The
flow's own timer on the routed ``5_hold`` database with its OpenROAD
extraction reads 41.6 ps too, so the two extractions agree and the difference
arose after the trims. The hold repair routes the nets of every resized cell
again, and the trims resize the partitions' clock buffers, whose input is a
leaf net of the tree. Routed again, partition 0's leaf net went from 153.7 to
187.9 um and partition 7's from 94.2 to 110.3 um, and the partitions' clock
pins came 5 to 14 ps later at SS than the trims had measured:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Partitions' clock pins at SS (flow's report)
     - after the trims
     - after the hold repair
   * - earliest to latest
     - 207.4 to 213.2 ps
     - 212.5 to 227.6 ps

Fix
---

The smaller drives that the trims may give a partition's buffer (``BUFx10``,
``BUFx8``, ``BUFx6f``) have an input pin that covers that of ``BUFx12f`` at
the same origin, so the tree's wire still lands on it. From ``a8838ed`` only
the buffer's output net, the stub to the partition's pin, is routed again.
On this run's routed stage the partitions' clock pins then stay at 207.3 to
213.2 ps at SS after the repair, and the flow's timer reads the rooms that the
trims measured, at least 10.6 ps (partition 3 at FF, late). The detailed
route ends with no violation. The record run of ``a8838ed`` is run 027.

The ``runs/signoff.csv`` that this run wrote was not committed.
