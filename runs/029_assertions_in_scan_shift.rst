029: assertions in scan shift, and a whole sign-off of 9e203f7
===============================================================

The RTL's assertions failed in scan shift mode, one of the two modes that the
DTB interface specification names (section "Scan and test"). The case is the
RTL of the changed design, taken through power-up resets and ordinary traffic
and then into shift: both clocks at 10 ns in phase, both resets high,
``scan_en`` high and random ``scan_in``. In the second shift cycle ``a_head_tag`` in ``dtb_row_state``
failed in every partition.

Cause
-----

With ``scan_en`` high every clock gate is open, so gated registers such as the
head row's tag and the last freed tag load at every edge and stop agreeing
with the row state. The checks of ``dtb_row_state``, ``dtb_replay_seq`` and
``dtb_thread`` were armed by the first reset and turned off only while
``rst_n`` was low, and those of ``dtb_decode_in``, ``dtb_replay_arb``,
``dtb_replay_return`` and ``dtb_top`` only by the reset. So they judged state
that means nothing until the next functional reset. The logic itself was
right: with the checks turned off for the shift, a shift followed by both
resets ran clean.

Fix
---

From ``9e203f7`` every assertion has ``scan_en`` in its disable condition, and
each of the seven modules keeps an arming flag that ``scan_en`` clears and the
next reset of its clock domain sets again. ``dtb_replay_return`` takes
``scan_en`` as an input for this alone. From ``2e0a60e`` the testbench's fabric
reset run carries a scan shift case (``+test=fab_reset +scan_shift``, since
sign-off allows twelve runs): checked traffic, 600 shift cycles on a 10 ns
tester clock with random ``scan_in``, a core and a fabric reset, then checked
traffic with a replay and every counter against the model.

.. list-table:: The scan shift case, in both simulators
   :header-rows: 1
   :widths: 34 33 33

   * - RTL
     - Verilator
     - the four-state simulator
   * - before ``9e203f7`` (its parent's seven files)
     - fails: ``a_head_tag`` at 4227.893 ns, the second shift edge
     - fails: ``a_head_tag`` 2,423 times, in threads 0, 1, 6 and 7
   * - from ``9e203f7``
     - passes
     - passes

The standalone run (``+test=scan_shift``) fails at 1607.893 ns before the fix,
in all eight partitions. The fabric reset run fires in four of them, since
only threads 0, 1, 6 and 7 are enabled ahead of its shift. ``make bench``
passed 26 of 26 after the fix.

Synthesis ignores assertions. The synthesized netlists of both levels were
byte for byte those of ``39809b5`` (the top synthesized without the
partition's timing view on both sides, which is how it could be compared
before any layout).

Whole sign-off of 9e203f7
-------------------------

``make signoff`` from a clean clone of ``9e203f7`` with an empty build folder,
on a newly installed machine with the tool versions of ``tools/README.rst``.
The bench case above was not yet in the run list, so this run checks the fix
for harm, not for effect. Bench simulations and a CI run shared the cores,
so it took longer than run 027::

    signoff: 29 passed, 0 failed in 5447 s

    SIGNOFF PASS dtb_thread: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtb_thread.eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN dtb_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN dtb_top.eco (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

Every figure that ``record`` compares with ``runs/signoff.csv`` stayed within
its bar. Setup at SS read +98.0 ps in the partition and +152.7 ps at the top,
hold at FF +11.5 and +15.5 ps, as in run 027. The hand-off GDS, LEF, Liberty,
netlists and SDCs of both levels had the SHA-256 sums of run 028's manifest.
The two SPEFs did not, and their headers carry the time of extraction
(``*DATE``). Run 028's SPEFs were not at hand, so the rest of their text was
not compared.
