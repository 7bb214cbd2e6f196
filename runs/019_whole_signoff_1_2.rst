Run 019: the whole sign-off of the candidate for 1.2, with the grid of 1.1
==========================================================================

Run 018 failed flat timing and the hand-off SDC check on the layout of run
017. The cause was the top's grid change, which moved the placement and with
it the tree, so commit ``108645f`` takes the grid back to 1.1's and keeps the
routed hold repair of run 017. Before the run, the top's placement and clock
tree (``3_4_place.def`` and ``4_cts.def``) were built again and came out byte
for byte as in run 014.

``make signoff SIGNOFF_RECORD=1`` from a clean clone of ``108645f`` with an
empty build folder, on 15 cores with CI alone beside it for its first 10
minutes, passed all 28 steps in 4,040 s. ``runs/signoff.csv`` was renewed from
it (``31271d4``). No release run has followed yet.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - ``dtb_thread``
     - SIGNOFF PASS, 28 checks
   * - ``dtb_thread.eco``
     - SIGNOFF PASS, 29 checks
   * - ``dtb_top``
     - SIGNOFF OPEN, 28 checks passed, open: goals
       (``bench_max_flush_to_replay_cycles`` 20 and
       ``bench_max_flush_to_first_uop_cycles`` 20, at most 8), both in
       ``signoff/pending``
   * - ``dtb_top.eco``
     - SIGNOFF OPEN, the same

.. list-table:: The top against runs 014 and 018
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 014
     - Run 018
     - Run 019
   * - Setup at SS (sign-off)
     - +89.9 ps
     - +161.5 ps
     - +140.4 ps
   * - Hold at FF (sign-off)
     - +17.0 ps
     - +13.2 ps
     - +12.9 ps
   * - Hold cells: decode, flush, scan, replay, other
     - 533, 153, 28, 532, 14 (1,260)
     - 441, 0, 15, 0, 0 (456)
     - 205, 104, 11, 0, 0 (320)
   * - Own standard cells, final netlist
     - 26,711
     - 26,075
     - 25,771
   * - SLVT share
     - 5.33%
     - 6.40%
     - 5.52%
   * - IR drop over both levels, VDD and VSS
     - 2.06%, 1.94%
     - 2.50%, 2.38%
     - 2.07%, 1.94% (partition 0.68%, 0.68%; top 1.38%, 1.27%)
   * - Global route overflow
     - 4 tracks (M4)
     - 1 track (M2)
     - 4 tracks (M4), as in run 014
   * - Top registers before and after a partition's (SS, FF), bounds 40 and 15 ps
     - 38.4 and 7.0, 28.5 and 8.1
     - 40.6 and 9.6, 30.6 and 12.0 (failed)
     - 38.7 and 6.8, 28.6 and 8.1
   * - Hand-off SDC check, top's hold at FF
     - within 0.051 ps
     - 1.261 ps apart (failed)
     - 0.345 ps apart

The partition's figures are those of runs 014 and 018: setup at SS +100.8 ps
(+100.6 ps changed), hold at FF +12.1 ps, 29 of 30 mutants and 20 of 20 in
control logic. The top's mutants are 30 of 30 and 20 of 20. The latency goals
read 20 cycles in every run of the top, frozen and changed.

Own steps
---------

All 28 steps passed. Flat timing across both levels, with sign-off's
extraction: setup +120.3 ps at SS and hold +12.9 ps at FF, least budget
margins 93.3 ps of setup (``rpl_`` requests) and 7.7 ps of hold (``occ_rows``),
and the skew between the levels within both bounds in all eight placements,
with 1.3 ps to the early bound at SS (partition 3) and 6.9 ps to the late bound
at FF (partition 4). The hand-off SDC check passed all twelve comparisons and
its three failing cases failed. ``scan_en`` at the top: setup at SS +6,647.3 ps,
hold at FF +40.3 ps; in the partition +6,548.1 and +36.3 ps. The lockup
latch::

    lockup: scan_lockup_0 hold into at FF 83.0 ps, u_ahb_regs.read_data[31]$_DFF_P_/QN to scan_lockup_0/D
    lockup: scan_lockup_0 setup out at SS 5019.2 ps, scan_lockup_0/Q to u_stall.threshold[3]$_DFF_P_/SI

The pins and the partition's clock insertion delay are those of run 018. The
top's clock reaches the partitions' pins at 174.1 to 193.4 ps at SS and 113.1
to 128.7 ps at FF, as in run 014.

What is still open
------------------

The latency requirement (the goals above), the global route overflow (4
tracks at the top and 1 in the partition, cleared by detailed routing), 1.3 ps
of room to the early bound between the levels where 10 ps was sought, and the
205 hold cells of the decode registers, which are clocked late against the
reference register. The release run was not started, for lack of time.
