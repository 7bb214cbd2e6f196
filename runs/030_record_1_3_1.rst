030: record run of 2e0a60e, version 1.3.1
==========================================

``make signoff SIGNOFF_RECORD=1`` from a clean clone of ``2e0a60e`` with an
empty build folder, on 15 cores. It overlapped the last 15 minutes of run 029.
Every step passed in 5,324 s::

    signoff: 29 passed, 0 failed in 5324 s

``record`` wrote the figures to ``runs/signoff.csv``, and the file came out
byte for byte as run 027 left it, so no commit renews it.

Verdicts
--------

::

    SIGNOFF PASS dtb_thread: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtb_thread.eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dtb_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN dtb_top.eco (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's open items are its two latency goals, 20 cycles against 8, which
``signoff/pending`` lists.

The scan shift case
-------------------

This is the first whole run with the scan shift case in the run lists. Its run
(``test=fab_reset,scan_shift``) passed in the bench on the RTL and in gatesim
on the synthesized and final netlists of both levels, frozen and changed. The
RTL has no chains, so only the netlist runs shift real chain data through the
flops. Coverage and mutants ran with it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - ``dtb_thread``
     - ``dtb_top``
   * - Mutants, all
     - 29 of 30
     - 30 of 30
   * - Mutants, control
     - 20 of 20
     - 20 of 20
   * - Lines, branches
     - 99.1%, 98.6%
     - 99.3%, 99.1%

The partition's survivor is the one of every run since run 014, the SRAM
write clock inverted.

Figures
-------

Every figure equals run 027's: setup at SS +98.0 ps in the partition (changed
+98.0) and +152.7 ps at the top, hold at FF +11.5 and +15.5 ps, flat timing
+131.1 ps setup at SS and +11.5 ps hold at FF with least budget margins of
189.0 and 26.3 ps, and IR drop over both levels of 2.064% on VDD and 1.944% on
VSS. The hand-off GDS, LEF, Liberty, netlists and SDCs have the SHA-256 sums
of run 028's manifest. The two SPEFs differ from run 029's in their ``*DATE``
line alone.
