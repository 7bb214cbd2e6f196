009: whole sign-off of both levels, frozen and with the late change
===================================================================

Commit ``5b331cf``, cloned into a new folder with an empty build folder and run
as ``make signoff SIGNOFF_RECORD=1`` on 15 cores. Every step passed::

    signoff: 18 passed, 0 failed in 7724 s

The layouts were built first (partition, top, late change and views in about
8 minutes at 4 threads). The phases then ran side by side: the two partition
runs at 5 cores each with the equivalence proofs (about 25 minutes), the two top
runs at 5 cores each with the gate-level checks (about 2 hours), then flat timing
with its failing case, and the targets. The build gave the same DEF, GDS and
netlists of both levels as the build of run 008, byte for byte.

Verdicts
--------

::

    SIGNOFF PASS dtb_thread: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtb_thread.eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dtb_top.eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because the runs wrote their figures to
``runs/signoff.csv`` rather than comparing them; the file is committed with this
record. ``levels`` of each top read the partition run of the same commit.

Worst slacks and IR drop
------------------------

From each run's ``report.json``::

    dtb_thread:
        slack setup/func/SS: 0.10254 ns (at least 0), enq_valid to u_enq_gate.u_icg/ENA
        slack hold/func/FF: 0.012159 ns (at least 0), enq_uop[256] to enq_uop_q[256]$_DFF_P_/D
        slack setup/shift/SS: 6.76 ns (at least 0), scan_in[0] to enq_uop_q[83]$_DFF_P_/SI
        ir drop/VDD: 0.68243 % (at most 0.8), 4.78 mV at u_sram_array.u_sram_0.u_macro (4.612, 78.72)
        ir drop/VSS: 0.67457 % (at most 0.8), 4.72 mV at u_sram_array.u_sram_7.u_macro (52.628, 50.64)
    dtb_thread.eco:
        slack setup/func/SS: 0.10058 ns (at least 0), enq_valid to u_enq_gate.u_icg/ENA
        slack hold/func/FF: 0.012293 ns (at least 0), enq_uop[256] to enq_uop_q[256]$_DFF_P_/D
        ir drop/VDD: 0.68243 % (at most 0.8), 4.78 mV at u_sram_array.u_sram_0.u_macro (4.612, 78.72)
        ir drop/VSS: 0.67443 % (at most 0.8), 4.72 mV at u_sram_array.u_sram_7.u_macro (52.628, 50.64)
    dtb_top (dtb_top.eco the same to 0.001%):
        slack setup/func/SS: 0.058118 ns (at least 0), dec_mask[2] to u_decode_in.drop[7]$_SDFF_PP0_/D
        slack hold/func/FF: 0.017074 ns (at least 0), u_replay_return.rpl_uop[341]$_SDFF_PP0_/QN to u_replay_return.rpl_uop[342]$_SDFF_PP0_/SI
        slack setup/shift/SS: 0.71754 ns (at least 0), u_config_cdc.hold_enable[0]$_DFF_P_/QN to u_config_cdc.enable[0]$_SDFF_PP1_/D
        ir drop/VDD: 1.3819 % (at most 2.2), 9.67 mV at u_thread_4 (393.372, 92.157)
        ir drop/VSS: 1.2691 % (at most 2.2), 8.88 mV at u_thread_5 (453.42, 91.773)

.. list-table:: The top before and after the closure work
   :header-rows: 1

   * - Figure
     - Run 007 (``95ad8ed``)
     - Run 009 (``5b331cf``)
   * - Verdict
     - FAIL on ``ir``
     - PASS
   * - Static IR drop, VDD and VSS
     - 2.94% and 2.84%
     - 1.38% and 1.27%
   * - IR drop over both levels, VDD and VSS
     - 3.62% and 3.51%
     - 2.06% and 1.94%
   * - Setup at SS
     - +109.8 ps
     - +58.1 ps
   * - Hold at FF
     - +10.9 ps
     - +17.1 ps
   * - Top's own cells after routing
     - 30,123
     - 27,411
   * - Top's cells at synthesis
     - 19,387
     - 19,553
   * - Power at the workload (TT)
     - 403.5 mW
     - 402.6 mW

The top's worst setup path is now the decode input's drop flag, inside the top;
the cause of the lower slack against run 007 was not analysed.

Function
--------

Bench, coverage and mutants ran in each whole run. The top's bench has the
eleven runs (and ``collision`` with the late change), the partition's adds the
partition testbench.

.. list-table::
   :header-rows: 1

   * - Run
     - Lines
     - Branches
     - Mutants
     - Control mutants
   * - ``dtb_thread``
     - 99.0%
     - 98.6%
     - 29 of 30
     - 20 of 20
   * - ``dtb_thread.eco``
     - 99.0%
     - 98.6%
     - 28 of 30
     - 19 of 20
   * - ``dtb_top``, ``dtb_top.eco``
     - 99.2%
     - 99.0%
     - 30 of 30
     - 20 of 20

The partition's survivor inverts the SRAM write clock (mutant 5). The bench never
reads a row in the cycle in which it is written, so the write edge cannot be seen
in simulation. The changed partition's run also let two reset mutants survive
(``rst_n`` held high at ``fl_valid_q`` and at ``row_valid``), which only the
partition testbench's one-cycle reset shows, and its configuration did not run
that testbench. It does from ``c5aad50``; a mutants-only run of the changed
partition with it then leaves mutant 5 alone (29 of 30, 20 of 20 with the extra
bench, 93.3% and 95.0% by the design's own bench alone).

Own checks
----------

::

    scan shift dtb_top: 34 chains traced in build/dtb_thread/6_final.v build/dtb_top/6_final.v (20745 of 20745 flops, 1 lockup latches)
    chain 32: passed, 1564 flops, not inverting, 3139 bits
    chain 33: passed, 1565 flops, inverting, 3138 bits
    34 passed, 0 failed
    x after reset: 5 passed, 0 failed
    collision: fails on the frozen netlist and passes on the changed one
    PASS: static IR drop on VDD over both levels 0.682% (dtb_thread) + 1.382% (dtb_top) = 2.064%, at most 3%
    PASS: static IR drop on VSS over both levels 0.675% (dtb_thread) + 1.269% (dtb_top) = 1.944%, at most 3%
    PASS: SLVT share of dtb_thread 9.19%, of dtb_top 5.80%, at most 32%
    PASS: latency from flush to the first replayed group 8 cycles (largest), at most 8
    flat-timing-case: flat timing failed both cut budgets in every placement, as it must

The same checks passed on the changed netlists. The project's equivalence
proofs of the placed, scan-stitched netlists of both levels with the RTL passed
(``EQUIVALENT``, exit 0), beside each whole run's own ``equiv`` check.

Flat timing
-----------

With sign-off's extraction of both levels (frozen; the changed partition within
0.2 ps):

.. list-table::
   :header-rows: 1

   * - Session
     - Worst setup (ps)
     - Worst hold (ps)
     - Least budget margin, setup and hold (ps)
   * - func SS
     - +45.6
     - +31.1
     - 120.8 (``rpl_req``), 17.8 (``occ_rows``)
   * - func FF
     - +295.6
     - +12.3
     - 393.3 (``rst_n``), 21.5 (``fl_nomatch``)
   * - shift SS
     - +1018.7
     - +41.0
     - not judged in shift
   * - shift FF
     - +1140.9
     - +15.4
     - not judged in shift

The partitions' tree in place is 174.1 to 174.6 ps at SS and 113.7 to
114.0 ps at FF, against 172.3 and 112.6 ps in the views.

What was not run or stays open
------------------------------

These runs were not ``--release`` runs. The ``latency-bound`` row of
``signoff/pending`` stays: the one first group that no arbiter can bring within
8 cycles. The lockup latch's link is not timed by flat timing (run 008). Global
route overflow at the top is 3 tracks (run 008).
