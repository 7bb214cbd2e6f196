027: record run of a8838ed, spares at both levels and the late change in metal
==============================================================================

``make signoff SIGNOFF_RECORD=1`` from a clean clone of ``a8838ed`` with an
empty build folder, on 15 cores with nothing beside it. Every step passed in
4,152 s::

    signoff: 29 passed, 0 failed in 4152 s

``runs/signoff.csv`` was renewed from it (``e797299``).

Verdicts
--------

::

    SIGNOFF PASS dtb_thread: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtb_thread.eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dtb_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN dtb_top.eco (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's open items are its two latency goals, 20 cycles against 8, which
``signoff/pending`` lists. ``record`` wrote the figures and compared none, as
a recording run does.

Figures
-------

.. list-table:: Against 1.2.1 (run 024)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.2.1
     - this run
   * - Partition setup at SS, changed partition
     - +100.8, +100.6 ps
     - +98.0, +98.0 ps
   * - Partition hold at FF, changed partition
     - +12.1, +12.1 ps
     - +11.5, +11.5 ps
   * - Top setup at SS / hold at FF, frozen and changed
     - +154.4 / +14.8 ps
     - +152.7 / +15.5 ps
   * - Flat timing, setup at SS / hold at FF
     - +133.4 / +12.9 ps
     - +131.1 / +11.5 ps
   * - Least room to the early bound at SS (40 ps)
     - 15.1 ps
     - 13.9 ps (``u_thread_6``)
   * - Least room to the late bound at FF (15 ps)
     - 10.7 ps
     - 10.3 ps (``u_thread_3``)
   * - Least budget margins in flat timing, setup / hold
     - 115.7 / 15.0 ps
     - 189.0 (``fl_nomatch``, ``ret_empty``) / 26.3 ps (the same, FF)
   * - Top's hold cells (decode, flush and retirement, scan)
     - 576 (461, 106, 9)
     - 659 (527, 121, 11)
   * - Partition utilization in sign-off
     - 51.3%
     - 51.2%
   * - SLVT share, partition / top
     - 9.19% / 5.42%
     - 9.06% / 11.31%
   * - IR drop over both levels, VDD / VSS
     - 2.065% / 1.944%
     - 2.064% / 1.944% (top 1.382% / 1.269%, partition 0.682% / 0.675%)
   * - Global route overflow, top / partition
     - 4 (M4) / 1 (M4)
     - 4 (3 M2, 1 M4) / 2 (M2, M3)

Flat timing, frozen and changed, holds every partition budget and both skew
bounds in all eight placements. The rooms come within 0.3 ps of what the
clock trims measured on the routed top (least 10.6 ps), since the routed stage
now extracts as sign-off does. The trims changed 28 clock cells: the threshold
voltage of 20 tree buffers, and the drive of all eight partition buffers
(``BUFx8`` or ``BUFx10``, in SL, L or R).

The top's SLVT share doubled because its setup repair after the tree took more
SLVT cells on the new placement: 2,968 of 26,232 cells, against the limit of
32%.

Spares and the late change
--------------------------

The partition holds 138 spare cells (15.57 um²) in four clusters, the top 132
(14.04 um²) in five; run 025 gives each cluster's place and routing use. The
late change used 20 spares, 18 of the ``compare`` cluster and the two XNOR2 of
``pointers``, each 0.3 to 17.5 um from the cells that it joins, and freed no
cell. The changed partition's ``frozen`` check holds ``base_layers`` with the
ports, pins, pin order, outline, placement and clock tree::

    PASS  frozen       7 of 7 items passed
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 61

The change's script touched 56 nets; sign-off counts 61 routed again, the
router having moved some wires of their neighbours. Wire on the touched nets,
by layer, from the script's log:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - before (um)
     - after (um)
   * - M2
     - 81.09
     - 104.95
   * - M3
     - 95.00
     - 199.83
   * - M4
     - 59.00
     - 192.74
   * - M5
     - 52.33
     - 145.78
   * - M6
     - 32.88
     - 83.28

No base layer and no M1 wire changed. The flush compare, from the flush
register and the retiring row's tag to registers, timed with
``scripts/compare_slack.tcl`` on sign-off's extraction of each partition:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flush compare
     - frozen
     - changed
   * - setup at SS
     - +219.3 ps
     - +140.7 ps
   * - hold at FF
     - +16.1 ps
     - +22.2 ps

In 1.2.1, whose change placed new cells next to their drivers, the same
script reads +232.1 and +211.4 ps at SS. On spares the setup path runs from
``fl_tag_q[11]`` through the frozen compare to ``hit_inside``'s driver, out to
its spare AND2 (``spare_compare_AND2x2_2``, 17.5 um from the cells that it
joins) and back to ``u_replay_seq.read_row[2]``: the driver's longer wire and
the spare take about 80 ps. The compare keeps more than the 100 ps that the
change was given, and the partition's worst path (+98.0 ps) lies elsewhere.

The collision test fails on the frozen partition netlist and passes on the
changed one, both equivalence checks of the changed partition pass against
the patched RTL, and ``eco-spares-case`` stops the change at
``eco_retiring_tag_equal_0`` with the XNOR2 spares taken out.

Own checks
----------

All passed: both proofs of the placed netlists, the feed points, the scan
shift through all 34 chains (the spare flops among them, chains of 552 and 553
flops in the partition and 1,569 and 1,570 at the top), outputs known after
reset, the hand-off views with the SDC check (every figure within 0.000 ps of
sign-off's) and its three cases, ``scan_en`` (setup at SS +6635.5 ps at the
top, hold at FF +52.2 ps), the lockup latch (hold into it at FF +71.6 ps,
setup out of it at SS +5002.3 ps), the pin table and its case, and the
targets, frozen and changed.

Not done in this run: the release bars (run 028).
