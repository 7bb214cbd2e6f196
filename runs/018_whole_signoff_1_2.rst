Run 018: the whole sign-off of the candidate for 1.2
====================================================

``make signoff SIGNOFF_RECORD=1`` from a clean clone of ``08ea56e`` with an
empty build folder, on 15 cores with nothing else running. It ended 25 of 28
steps in 4,666 s. Both partition runs signed off, both top runs ended SIGNOFF
OPEN on the two latency goals that ``signoff/pending`` lists, and three of the
project's own steps failed: flat timing and flat timing of the changed design
(the skew between the levels), and the hand-off SDC check (the top's hold at
FF). So this is no release, and ``runs/signoff.csv`` was not renewed from it:
the file in the repository stays that of run 014 until a run passes.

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
       ``bench_max_flush_to_first_uop_cycles`` 20, at most 8)
   * - ``dtb_top.eco``
     - SIGNOFF OPEN, the same

The partition's layout and figures are those of run 014 (setup at SS +100.8
ps, +100.6 ps changed; hold at FF +12.1 ps). The top's figures from sign-off::

    setup_slack_ns=0.16152 hold_slack_ns=0.013242 cell_area_um2=3428.6
    wire_length_um=8.0663e+05 power_mw=402.68 synth_cells=19550
    goals: fail bench_max_flush_to_replay_cycles 20 (at most 8)
           fail bench_max_flush_to_first_uop_cycles 20 (at most 8)

.. list-table:: The top against run 014
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 014
     - Run 018
   * - Setup at SS (sign-off)
     - +89.9 ps
     - +161.5 ps
   * - Hold at FF (sign-off)
     - +17.0 ps
     - +13.2 ps
   * - Hold cells: decode, flush, scan, replay, other
     - 533, 153, 28, 532, 14 (1,260)
     - 441, 0, 15, 0, 0 (456)
   * - Own standard cells, final netlist
     - 26,711
     - 26,075
   * - SLVT share
     - 5.33%
     - 6.40%
   * - Static IR drop, VDD and VSS
     - 1.38%, 1.27%
     - 1.81%, 1.71%
   * - IR over both levels, VDD and VSS
     - 2.06%, 1.94%
     - 2.50%, 2.38% (at most 3%)
   * - Global route overflow
     - 4 tracks
     - 1 track (partition 1)
   * - Largest latency of any bench run
     - 8 cycles (lost grants left out)
     - 20 cycles (every flush counted)

Failures
--------

Flat timing, with sign-off's extraction of both levels, finds the top's
registers up to 40.3 ps before partition 6's registers' mean and 40.6 ps before
partition 7's at SS, against the early bound of 40 ps; the other six placements
read 23.5 to 34.7 ps, and FF 12.0 to 30.6 ps::

    FAIL: func SS skew between the levels at u_thread_6: a top register 40.3 ps before the partition's, above the bound of 40 ps
    FAIL: func SS skew between the levels at u_thread_7: a top register 40.6 ps before the partition's, above the bound of 40 ps

Run 017 read 1.3 ps of room with the flow's extraction on the same layout.
Every path meets (setup at SS +147.6 ps, hold at FF +12.9 ps), and the least
budget margins are 176.0 ps of setup (``rpl_`` requests) and 2.3 ps of hold
(``occ_rows``, SS). The clock reaches the partitions' pins at 180.0 to 190.1 ps
at SS (run 014: 174.1 to 193.4) against the top registers' mean of 342.2 ps
(337.4), so the change of the top's grid in run 017, which moved its
placement, moved the tree. Run 017 tried four ways of placing the partitions'
clocks against the top's registers, and none held.

The hand-off SDC check fails on the top's worst hold at FF, in both modes::

    FAIL: dtb_top func FF hold: hand-off +14.503 ps, sign-off +13.242 ps, difference +1.261 ps; more than 1 ps apart

The hand-off SDCs name the SS corner's reference registers, and on this layout
the FF corner's register nearest its mean is clocked 1.3 ps from that one
(run 014: 0.051 ps). The hand-off is optimistic by that much at FF. The check
by port group and clock passes at SS in both modes at both levels (54, 56, 77
and 81 figures within 0.000 ps), and its three failing cases fail as they
must.

The grid change was then taken back (``108645f``), which gave the placement
and tree of run 014 again, and run 019 passed both steps.

Other own steps
---------------

All passed: the equivalence proofs of both levels, the IR feed points, the
scan shift and the outputs after reset on the frozen and changed netlists, the
collision test, the hand-off views, the scan enable report and the lockup
latch report with their cases, the pin spans with their case, flat timing's
failing case, and the targets, frozen and changed.

``scan_en`` in shift mode, from the hand-off views: the partition has 2,272
loads and 114 buffers and inverters, setup at SS +6,548.1 ps, hold at FF +36.3
ps; the top has 3,203 loads and 447 buffers and inverters, setup at SS
+6,620.7 ps, hold at FF +25.2 ps.

The lockup latch, on the flow's extraction of the hold-repaired top (``make
lockup-report-dtb_top``)::

    lockup: scan_lockup_0 hold into at FF 81.9 ps, u_ahb_regs.read_data[30]$_DFF_P_/QN to scan_lockup_0/D
    lockup: scan_lockup_0 setup out at SS 4993.1 ps, scan_lockup_0/Q to u_stall.threshold[3]$_DFF_P_/SI

Pins by edge (``make pin-spans``)::

    pins: north 543 on M3 M5, 308.529 to 418.329 um from the west edge, 0.203 um apart on average
    pins: south 536 on M3 M5, 308.529 to 418.332 um from the west edge, 0.205 um apart on average
    pins: west 132 on M4 M6, 2.844 to 178.896 um from the south edge, 1.344 um apart on average
    pins: east 164 on M4 M6, 2.700 to 179.024 um from the south edge, 1.082 um apart on average

Clock insertion delay, from the flow's log of the top's hold stage and the
partition's views::

    views: ss clock tree delay set to the registers' mean, 172.7 ps at core_clk
    views: ff clock tree delay set to the registers' mean, 112.9 ps at core_clk
    timing: 5_hold ss partitions' clock pins at 180.0 to 190.1 ps, their registers at 354.8 to 364.7 (mean 359.5), 17.2 ps from the level's registers' mean 342.2
    timing: 5_hold ff partitions' clock pins at 115.1 to 125.6 ps, their registers at 229.5 to 240.3 (mean 234.6), 8.6 ps from the level's registers' mean 226.0
    timing: 5_hold ss fab_clk latency 166.0 to 200.0 ps at the clock pins, SRAMs and derates included; registers' mean 182.8
    timing: 5_hold ff fab_clk latency 99.7 to 121.7 ps at the clock pins, SRAMs and derates included; registers' mean 110.3

What was not run
----------------

No release run followed, since own steps failed. The record check was not run
(a record run writes the figures instead). The layout pictures in ``doc/images``
are of this run's layouts; the partition's is unchanged since run 014.
