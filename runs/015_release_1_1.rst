015: the release run of version 1.1
====================================

Commit ``f93d8a5``, cloned into a new folder with an empty build folder and run
as ``make signoff SIGNOFF_RELEASE=1`` on 15 cores, after run 014 had renewed
``runs/signoff.csv`` at that commit. The four whole sign-offs ran as ``signoff
run --release``, which also compares each run's figures with
``runs/signoff.csv`` (the ``record`` check). Every step passed::

    signoff: 24 passed, 0 failed in 4527 s

The steps were the four layout steps and, from the run's log::

    eq-dtb_thread: passed after 260 s
    eq-dtb_top: passed after 272 s
    check-feed-points: passed after 273 s
    signoff-run-dtb_thread.eco: passed after 836 s
    signoff-run-dtb_thread: passed after 854 s
    own-checks: passed after 874 s
    own-checks-eco: passed after 896 s
    eco-collision: passed after 912 s
    signoff-run-dtb_top.eco: passed after 4206 s
    signoff-run-dtb_top: passed after 4257 s
    handoff: passed after 4336 s
    handoff-sdc-check: passed after 4394 s
    flat-timing: passed after 4401 s
    flat-timing-eco: passed after 4401 s
    handoff-sdc-check-case: passed after 4406 s
    scan-en-report: passed after 4470 s
    scan-en-report-case: passed after 4478 s
    flat-timing-case: passed after 4526 s
    check-targets-eco: passed after 4527 s
    check-targets: passed after 4527 s

``flat-timing-case`` is the failing case of flat timing, a step of its own that
runs after ``flat-timing`` in the same job, and it ended that phase. The
equivalence steps prove the placed netlists of both levels equal to the RTL
with ``scan_en`` held low (``EQUIVALENT``); the final netlists are proved by
sign-off's own equivalence check in each whole run.

Verdicts
--------

::

    SIGNOFF PASS dtb_thread: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtb_thread.eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dtb_top.eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check passed in all four runs.

Same as run 014
---------------

The final DEF and GDS of both levels, of the changed partition and of the
changed top are equal byte for byte to those of run 014. Every figure of the
four reports equals run 014's but the simulation times and the partition's
mutant scores (see below). The worst slacks and
IR drop of the four reports are those of run 014 (partition setup at SS
+100.83 ps, changed +100.62 ps, hold at FF +12.11 ps; top setup at SS +89.92 ps,
hold at FF +16.96 ps, setup in shift mode at SS +673.18 ps; IR drop 0.68% and
0.67% in the partition, 1.38% and 1.27% at the top, by rail VDD and VSS). The
logs of flat timing (frozen and changed) and of the targets are equal to run
014's apart from run times and paths. The hand-off's manifest equals
``doc/handoff_manifest.txt`` in 16 of its 18 files; the two SPEFs differ only in
their ``*DATE`` header line, with the same size.

Scan enable and the hand-off SDCs
---------------------------------

``make scan-en-report`` gave the figures of run 014 (partition setup at SS
+6548.1 ps and hold at FF +36.3 ps, top +6649.3 ps and +42.1 ps; 2,272 loads and
114 buffers and inverters in the partition, 3,203 and 218 at the top), and its
failing case stopped on the functional SDC. ``make handoff-sdc-check`` passed
all eight figures within 0.051 ps, as in run 014, and its failing case failed
setup alone.

Function at a release
---------------------

A release counts only each level's own bench, not the partition testbench that
the partitions' configurations add. The partition then reads 28 of 30 mutants
and 19 of 20 in control logic, frozen and changed, against bars of 85% and 70%.
Its survivors are mutant 5 (the SRAM write clock inverted, which no cycle-based
simulation of this design can show; run 014) and mutants 3 and 102, which hold
``rst_n`` high at ``fl_valid_q`` and at ``row_valid``; the partition testbench's
one-cycle reset catches those two, as in run 010. The top reads 30 of 30 and 20
of 20.

What stays open
---------------

The ``latency-bound`` and ``grt-overflow`` rows of ``signoff/pending`` (own
checks) stay, with their figures. Flat timing's timer does not time the lockup
latch's link (run 008).
