031: the release run of version 1.3.1
=====================================

Commit ``13bfb37``, cloned into a new folder with an empty build folder and run
as ``make signoff SIGNOFF_RELEASE=1`` once, on 15 cores with nothing beside it.
``runs/signoff.csv`` is the file that run 030 left unchanged at ``2e0a60e``;
the commits from there to ``13bfb37`` add records and documents and change none
of the build's inputs. The run took 5,226 s::

    signoff: 27 passed, 2 failed in 5226 s
    failed: signoff-run-dtb_top signoff-run-dtb_top.eco

Verdicts
--------

::

    SIGNOFF PASS dtb_thread: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtb_thread.eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL dtb_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL dtb_top.eco (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The failing items of ``goals``, the same in both top runs, are the listed
latency miss, which the release bars do not allow open::

    fail bench_max_flush_to_replay_cycles: 20 (at most 8)
    fail bench_max_flush_to_first_uop_cycles: 20 (at most 8)

The ``record`` check passed in all four runs. The changed partition's
``frozen`` check kept ``base_layers`` with the ports, pins, pin order, outline,
placement and clock tree.

Same as runs 028 and 030
------------------------

The final DEFs and GDS of both levels and the changed partition's final DEF
are equal byte for byte to those of run 030. The hand-off GDS, LEF, Liberty,
netlists and SDCs have the SHA-256 sums of run 028's manifest, and the two
SPEFs differ from run 030's in their ``*DATE`` line alone.
``doc/handoff_manifest.txt`` is this run's. Setup at SS read +98.0 ps in the
partition and +152.7 ps at the top, hold at FF +11.5 and +15.5 ps, and flat
timing, frozen and changed, gave setup +131.1 ps at SS and hold +11.5 ps at
FF. Every other step passed, with the scan shift case in the bench and in
gatesim at both levels, the collision test, the case with the XNOR2 spares
taken out, the hand-off and its SDC check and cases, the scan enable and
lockup latch reports, the pin table and the targets. At a release only each
level's own bench counts for mutants: the partition reads 28 of 30 and 19 of
20, as in 1.3, with the SRAM write clock and two reset mutants of
``u_replay_align`` left.

The run took 732 s longer than run 028. It ran on a newly installed machine
with the tool versions of ``tools/README.rst``, and the difference was not
broken down by step.
