028: the release run of version 1.3
===================================

Commit ``56e89a7``, cloned into a new folder with an empty build folder and run
as ``make signoff SIGNOFF_RELEASE=1`` once, on 15 cores with nothing beside it.
``runs/signoff.csv`` comes from run 027 at ``a8838ed``; the commits from there
to ``56e89a7`` add that file, records, documents and a report script, and
change none of the build's inputs. The run took 4,494 s::

    signoff: 27 passed, 2 failed in 4494 s
    failed: signoff-run-dtb_top.eco signoff-run-dtb_top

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
placement and clock tree (0 cells added, removed, resized or moved).

Same as run 027
---------------

The final DEFs of both levels and of the changed partition are equal byte for
byte to those of run 027, and flat timing, frozen and changed, gave the same
figures (setup +131.1 ps at SS, hold +11.5 ps at FF, 13.9 and 10.3 ps of least
room to the bounds between the levels). Every other step passed, with the
collision test, the case with the XNOR2 spares taken out, the hand-off and its
SDC check and cases, the scan enable and lockup latch reports, the pin table
and the targets. At a release only each level's own bench counts for mutants:
the partition reads 28 of 30 and 19 of 20, as in 1.2.1.
``doc/handoff_manifest.txt`` and both pictures in ``doc/images/`` are this
run's.

Not checked: the GDS files were not compared with run 027's.
