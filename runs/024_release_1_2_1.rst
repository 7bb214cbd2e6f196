024: the release run of version 1.2.1
======================================

Commit ``87264ee``, cloned into a new folder with an empty build folder and run
as ``make signoff SIGNOFF_RELEASE=1`` on 15 cores with nothing beside it.
``runs/signoff.csv`` comes from run 023 at ``1709579``; the commits from there
to ``87264ee`` add records and documents and change none of the build's inputs.
The four whole sign-offs ran as ``signoff run --release``, under which nothing
may be open, so the top's two latency goals, which ``signoff/pending`` lists,
fail there. The run took 4,764 s::

    signoff: 26 passed, 2 failed in 4764 s
    failed: signoff-run-dtb_top signoff-run-dtb_top.eco

Every other step passed: both equivalence proofs of the placed netlists, the
feed point comparison, the partitions' own checks and collision test, the
hand-off with its SDC check and failing cases, flat timing (frozen and changed)
with its failing case, the scan enable and lockup latch reports with their
cases, the pin table with its case, and the targets (frozen and changed).

Verdicts
--------

::

    SIGNOFF PASS dtb_thread: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtb_thread.eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL dtb_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL dtb_top.eco (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The failing items of ``goals``, the same in both top runs::

    bench_max_flush_to_replay_cycles 20 (at most 8)
    bench_max_flush_to_first_uop_cycles 20 (at most 8)

The ``record`` check passed in all four runs.

Same as run 023
---------------

The final DEF and GDS of both levels, of the changed partition and of the
changed top, and the top's final netlist, are equal byte for byte to those of
run 023, and so is the top's layout picture in ``doc/images/``, which is new
with this version; the partition's picture is the same as in 1.2. Every figure
of the two top reports equals run 023's. The partition reports differ in their
mutant scores alone: a release counts the level's own bench, not the partition
testbench, and reads 28 of 30 mutants and 19 of 20 in control logic, frozen and
changed, as in run 021. The summaries of flat timing, frozen and changed, equal
run 023's but for their run times. The hand-off manifest equals run 023's but
for the two SPEF views, whose header carries the time of the extraction; their
bodies are equal. ``doc/handoff_manifest.txt`` is now this run's.

Figures
-------

.. list-table:: Worst slack of the four runs by mode (ps)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Setup at SS, func / shift
     - Hold at FF, func / shift
     - Output hold at FF, func
   * - ``dtb_thread``
     - +100.8 / +6548.5
     - +12.1 / +12.1
     - +18.5
   * - ``dtb_thread.eco``
     - +100.6 / +6548.1
     - +12.1 / +12.1
     - +18.5
   * - ``dtb_top``
     - +154.4 / +673.2
     - +14.8 / +14.8
     - +49.5
   * - ``dtb_top.eco``
     - +154.4 / +673.2
     - +14.8 / +14.8
     - +49.5

.. list-table:: Latency figures of each bench run (cycles, flush to first group / to first micro-op), both top runs
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - To first group
     - To first micro-op
   * - workload, ``flush_cases``, ``link_rules``, ``config``, ``core_reset``,
       ``fab_reset``, ``random`` seed 2
     - 6
     - 6
   * - ``random`` seeds 1, 3 and 4, ``replay_cases``
     - 7
     - 7
   * - ``flush_latency`` (the latency search)
     - 20
     - 20

The largest of these is what the goals judge. The 20 cycles are the largest
that the search finds, not a bound (DTB interface specification, section
"Latency bound").

Static IR drop by rail: partition 0.68% VDD and 0.67% VSS, top 1.38% and 1.27%,
both levels 2.065% and 1.944% (``make check-targets``, frozen; 2.064% and
1.944% with the changed partition). SLVT share 9.19% in the partition (9.17%
changed) and 5.42% at the top.

Skew between the levels (flat timing, sign-off's extraction), top registers
before and after a partition's registers' mean, bounds 40 and 15 ps: at most
24.9 ps before at SS (``u_thread_6``, 15.1 ps of room) and 4.3 ps after at FF
(``u_thread_4``, 10.7 ps of room), in all eight placements, frozen and changed.
Flat timing: setup +133.4 ps at SS, hold +12.9 ps at FF, least budget margins
115.7 ps of setup (``rpl_`` requests) and 15.0 ps of hold (``rst_n`` at FF).

Hand-off SDC check, all twelve comparisons passed::

    PASS: dtb_top func SS setup: hand-off +154.415 ps, sign-off +154.415 ps, difference +0.000 ps
    PASS: dtb_top func SS groups: 77 setup and hold figures by port group and clock as with sign-off's constraints, within 0.000 ps; failing endpoints 0, unconstrained endpoints 0
    PASS: dtb_top func FF hold: hand-off +14.814 ps, sign-off +14.814 ps, difference +0.000 ps
    PASS: dtb_thread func FF hold: hand-off +12.156 ps, sign-off +12.105 ps, difference +0.051 ps

Its three failing cases failed. ``scan_en`` in shift mode: setup at SS
+6639.6 ps at the top and +6548.1 ps in the partition, hold at FF +45.8 ps and
+36.3 ps. The lockup latch: hold into it at FF +83.0 ps, setup out of it at SS
+5023.6 ps (flow's extraction).

What stays open
---------------

The latency requirement (the two goals, in ``signoff/pending``), the global
route overflow (``grt-overflow``, 4 tracks at the top and 1 in the partition,
cleared by detailed routing), and the decode inputs' 461 hold cells, whose
registers the clock trims put later still (run 022).
