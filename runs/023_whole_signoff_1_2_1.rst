Run 023: the whole sign-off with the clock trims
===============================================

``make signoff SIGNOFF_RECORD=1`` from a clean clone of ``1709579`` with an
empty build folder, on 15 cores with nothing beside it, passed all 28 steps in
4,038 s. ``runs/signoff.csv`` was renewed from it (``201276b``). The commit adds
the routed stage's clock trims of run 022 to 1.2 and changes nothing else.

Both partitions and the global route came out byte for byte as in run 019
(the partition's and the changed partition's final DEFs, and the top's
``5_1_grt.odb`` and ``5_route.def``). The routed stage trimmed the same 13
cells as run 022's trial 3 and the rest of the top came out as that trial's
layout.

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
       (``bench_max_flush_to_replay_cycles`` and
       ``bench_max_flush_to_first_uop_cycles`` 20, at most 8), both in
       ``signoff/pending``
   * - ``dtb_top.eco``
     - SIGNOFF OPEN, the same

.. list-table:: The top against run 019
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off unless named)
     - Run 019
     - Run 023
   * - Setup at SS
     - +140.4 ps
     - +154.4 ps, ``fl_valid[4]`` to ``u_flush_dist.thread_fl_valid[4]``
   * - Hold at FF
     - +12.9 ps
     - +14.8 ps, ``u_flush_dist.g_thread[7].replay`` to
       ``g_thread[6].replay`` (scan link)
   * - Output setup at SS, output hold at FF
     - +223.2 ps, +46.0 ps
     - +224.3 ps (``scan_out[6]``), +49.5 ps (``rpl_uop[117]``)
   * - ``core_clk`` port registers from their mean, SS
     - 15.7 ps
     - 15.5 ps (62.5 ps allowed)
   * - Cell area, power
     - 3,271.8 um², 402.3 mW
     - 3,294.3 um², 402.3 mW
   * - Hold cells (decode, flush and retirement, scan)
     - 320 (205, 104, 11)
     - 576 (461, 106, 9)
   * - SLVT share
     - 5.52%
     - 5.42%
   * - IR drop, VDD and VSS
     - 1.38%, 1.27%
     - 1.38%, 1.27%
   * - Global route overflow (flow)
     - 4 tracks (M4)
     - 4 tracks (M4), the same global route

Skew between the levels
-----------------------

Flat timing with sign-off's extraction of both levels (``make flat-timing``),
top registers before / after each partition's registers' mean in ps, bounds
40 / 15::

    func SS: thread_0 22.2/-9.4, thread_1 22.5/-8.6, thread_2 22.5/-6.6, thread_3 23.4/-10.6,
             thread_4 19.2/-1.0, thread_5 22.6/-5.3, thread_6 24.9/-7.9, thread_7 21.9/-6.2
    func FF: thread_0 20.2/-1.2, thread_1 20.4/-1.4, thread_2 23.9/-4.9, thread_3 24.7/-5.9,
             thread_4 13.4/4.3, thread_5 22.2/-5.5, thread_6 16.5/2.2, thread_7 21.2/-4.7

The least room is 15.1 ps to the early bound (``u_thread_6`` at SS) and
10.7 ps to the late bound (``u_thread_4`` at FF), against 1.3 and 6.9 ps in
run 019; with the late change (``make flat-timing-eco``) it is the same within
0.1 ps. The flow's own figure before the hold repair was 14.7 ps. The
partitions' clock pins lie within 3.5 ps of each other at SS (189.6 to
193.1 ps, flow), against 19.3 ps in run 019.

.. list-table:: Flat timing
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 019
     - Run 023
   * - Setup at SS, hold at FF
     - +120.3 ps, +12.9 ps
     - +133.4 ps, +12.9 ps
   * - Least budget margin, setup
     - 93.3 ps (``rpl_req``)
     - 115.7 ps (``rpl_req``, 734.3 against 850.0 at ``u_thread_7``)
   * - Least budget margin, hold
     - 7.7 ps (``occ_rows``)
     - 15.0 ps (``rst_n`` at FF, 15.0 against 0.0 at ``u_thread_3``)

Other steps
-----------

Every own step passed: the scan shift through all 34 chains and the known
outputs after reset on the frozen and changed netlists, the collision test
(7 errors on the frozen partition, none on the changed one), flat timing frozen
and changed and its failing case, the hand-off SDC check (the top's figures by
port group and clock within 0.000 ps of sign-off's, the partition's worst hold
at FF within 0.051 ps) and its three failing cases, ``scan_en`` (the top's
setup at SS +6639.6 ps, hold at FF +45.8 ps), the lockup latch (hold into it at
FF +83.0 ps), the pin spans (110 um north and south), the targets (SLVT 9.19%
and 5.42%, IR over both levels 2.065% VDD and 1.944% VSS) and the equivalence
proofs. Not run: the protocol models, as the RTL is unchanged.
