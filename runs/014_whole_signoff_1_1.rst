014: whole sign-off of both levels for version 1.1, frozen and with the late change
=====================================================================================

Commit ``41973f5``, cloned into a new folder with an empty build folder and run
as ``make signoff SIGNOFF_RECORD=1`` on 15 cores. Every step passed::

    signoff: 22 passed, 0 failed in 3800 s

The layouts (partition, top, late change and views, 4 threads) took about
4 minutes. The two partition runs ended after 728 and 734 s, the two top runs
after 3516 and 3549 s, flat timing and the hand-off with its SDC check after
3680 s, and the targets after 3800 s. A second build at the same commit, made
beside it for the trials below, gave the same final DEF of both levels, byte
for byte. The figures of ``runs/signoff.csv`` come from this run
(commit ``f93d8a5``).

The run covers the corrections since version 1.0: ``dec_mask`` off the delay
cells at the top's ports, ``scan_en`` timed as data in shift mode at both levels,
the hand-off SDCs written out of timing sessions and checked, the skew bound
between the levels stated both ways and measured, the geometry read from the
design (run 011), the top's chains stitched by clock gate (run 012), and the
global route work of run 013.

Verdicts
--------

::

    SIGNOFF PASS dtb_thread: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtb_thread.eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dtb_top.eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because the runs wrote their figures to
``runs/signoff.csv`` rather than comparing them.

Worst slacks and IR drop
------------------------

From each run's ``report.json`` (setup and output setup at SS, hold and output
hold at FF)::

    dtb_thread:
        setup/func/SS: 0.10083 ns, enq_valid to u_enq_gate.u_icg/ENA
        output_setup/func/SS: 0.12424 ns, u_replay_align.rpl_uop[146]$_SDFF_PP0_/QN to rpl_uop[146]
        hold/func/FF: 0.012109 ns, enq_uop[256] to enq_uop_q[256]$_DFF_P_/D
        output_hold/func/FF: 0.018499 ns, u_replay_align.rpl_uop[268]$_SDFF_PP0_/QN to rpl_uop[268]
        setup/shift/SS: 6.5485 ns, scan_en to u_enq_gate.u_icg/SE
        hold/shift/FF: 0.012109 ns, enq_uop[256] to enq_uop_q[256]$_DFF_P_/D
        ir drop/VDD: 0.68243 % (at most 0.8), 4.78 mV at u_sram_array.u_sram_0.u_macro (4.612, 78.72)
        ir drop/VSS: 0.67457 % (at most 0.8), 4.72 mV at u_sram_array.u_sram_7.u_macro (52.628, 50.64)
    dtb_thread.eco:
        setup/func/SS: 0.10062 ns, enq_valid to u_enq_gate.u_icg/ENA
        output_setup/func/SS: 0.12445 ns, u_replay_align.rpl_uop[146]$_SDFF_PP0_/QN to rpl_uop[146]
        hold/func/FF: 0.012105 ns, enq_uop[256] to enq_uop_q[256]$_DFF_P_/D
        output_hold/func/FF: 0.018502 ns, u_replay_align.rpl_uop[268]$_SDFF_PP0_/QN to rpl_uop[268]
        setup/shift/SS: 6.5481 ns, scan_en to u_enq_gate.u_icg/SE
        hold/shift/FF: 0.012105 ns, enq_uop[256] to enq_uop_q[256]$_DFF_P_/D
        ir drop/VDD: 0.68243 %, ir drop/VSS: 0.67443 %
    dtb_top:
        setup/func/SS: 0.089921 ns, dec_thread[0] to u_decode_in.enq_valid[4]$_SDFF_PP0_/D
        output_setup/func/SS: 0.22109 ns, u_thread_1/scan_out[2] to scan_out[6]
        hold/func/FF: 0.016955 ns, u_replay_return.rpl_uop[6]$_SDFF_PP0_/QN to u_replay_return.rpl_uop[7]$_SDFF_PP0_/SI
        output_hold/func/FF: 0.073888 ns, u_replay_return.rpl_uop[119]$_SDFF_PP0_/QN to rpl_uop[119]
        setup/shift/SS: 0.67318 ns, u_config_cdc.hold_enable[4]$_DFF_P_/QN to u_config_cdc.enable[4]$_SDFF_PP1_/D
        hold/shift/FF: 0.016955 ns, u_replay_return.rpl_uop[6]$_SDFF_PP0_/QN to u_replay_return.rpl_uop[7]$_SDFF_PP0_/SI
        ir drop/VDD: 1.3824 % (at most 2.2), 9.68 mV at u_thread_4 (393.372, 92.157)
        ir drop/VSS: 1.2696 % (at most 2.2), 8.89 mV at u_thread_5 (453.42, 91.773)
    dtb_top.eco: the same slacks; ir drop/VDD 1.3819 %, VSS 1.2691 %

Sign-off's clock check puts the top's ``core_clk`` port registers within
15.7 ps of their mean at SS (``u_decode_in.enq_valid[4]``, allowed 62.5 ps;
``fab_clk`` 2.1 ps of 125 ps), and the partition's within 5.2 ps. Its
constrained check finds 0 unconstrained endpoints, inputs without an input
delay and outputs without an output delay in both modes at both levels. The
top's power at the workload (TT) is 402.4 mW (402.2 mW with the change).

.. list-table:: The top against version 1.0
   :header-rows: 1

   * - Figure
     - Run 009 (1.0 layouts)
     - Run 014
   * - Setup at SS
     - +58.1 ps (``dec_mask[2]`` to ``u_decode_in.drop[7]``)
     - +89.9 ps (``dec_thread[0]`` to ``u_decode_in.enq_valid[4]``)
   * - Hold at FF
     - +17.1 ps
     - +17.0 ps
   * - Setup in shift mode at SS
     - +717.5 ps
     - +673.2 ps
   * - Top's own cells after routing
     - 27,411
     - 26,711
   * - Top's cells at synthesis
     - 19,553
     - 19,550
   * - IR drop, VDD and VSS
     - 1.38% and 1.27%
     - 1.38% and 1.27%

The top's setup margin
----------------------

The settings gave the kit's delay cell ``HB4xp67_ASAP7_75t_R`` as the port
buffer of every input matching ``port_delay_inputs``, ``dec_mask*`` among them.
``dec_mask`` feeds the drop rule's contiguity test as well as its register.
``make path-dtb_top`` on the routed top of version 1.0 (commit ``6653326``, built
again with ``make final-dtb_top``, flow extraction after hold repair) shows the
path that sign-off reported at +58.1 ps::

    input external delay                         625.0    997.6
    dec_mask[2] (in)                              18.9   1016.5
    port_buffer6592/Y (HB4xp67_ASAP7_75t_R)      132.9   1149.4
    _31580_/Y (NOR2x1_ASAP7_75t_SL)               11.5   1160.9
    _31581_/Y (AO32x1_ASAP7_75t_SL)               23.1   1184.0
    rebuffer1285/Y (BUFx2_ASAP7_75t_SL)           26.0   1209.9
    rebuffer4779/Y (BUFx2_ASAP7_75t_L)            36.4   1246.3
    _36444_/Y (AO21x1_ASAP7_75t_R)                37.3   1283.6
    _36445_/Y (INVx1_ASAP7_75t_R)                 19.7   1303.3
    hold9867/Y (HB3xp67_ASAP7_75t_R)              85.9   1389.2
    hold11671/Y (HB3xp67_ASAP7_75t_R)             85.7   1474.9
    u_decode_in.drop[7]$_SDFF_PP0_/D                     1474.9
    slack (flow extraction)                                60.6

The delay cell took 132.9 ps where a plain buffer takes about 46 ps, and two hold
cells at the drop flag's D pin took 171.6 ps more. With ``dec_mask*`` out of the
list (commit ``88ec077``) the same path on this run's layout is::

    input external delay                         625.0    993.0
    dec_mask[2] (in)                              21.6   1014.6
    port_buffer6420/Y (BUFx2_ASAP7_75t_R)         46.1   1060.6
    _31575_/Y (NOR2x1_ASAP7_75t_R)                20.0   1080.6
    _31576_/Y (AO32x1_ASAP7_75t_SL)               36.3   1116.9
    rebuffer1193/Y (BUFx6f_ASAP7_75t_L)           36.0   1152.8
    _36438_/Y (AO21x1_ASAP7_75t_L)                39.3   1192.2
    _36439_/Y (INVx1_ASAP7_75t_R)                 74.9   1267.0
    u_decode_in.drop[7]$_SDFF_PP0_/D                5.7   1272.7
    slack (flow extraction)                               203.7

``make port-fanout-dtb_top`` lists what each input reaches through buffers and
inverters on this run's layout. Every port of the patterns left in
``port_delay_inputs`` reaches flop D pins and nothing else, and the inputs with
a plain buffer reach logic first::

    fanout: port_delay_inputs dec_uop*: 512 of 512 ports reach flop D pins alone
    fanout: port_delay_inputs dec_tag*: 12 of 12 ports reach flop D pins alone
    fanout: port_delay_inputs fl_tag*: 96 of 96 ports reach flop D pins alone
    fanout: port_delay_inputs fl_slot*: 16 of 16 ports reach flop D pins alone
    fanout: port_delay_inputs fl_replay*: 8 of 8 ports reach flop D pins alone
    fanout: other dec_mask*: 0 of 4 ports reach flop D pins alone; dec_mask[3] reaches _31575_/B (NOR2x1_ASAP7_75t_R)
    fanout: other dec_valid: 0 of 1 ports reach flop D pins alone; dec_valid reaches _24774_/B (AND2x2_ASAP7_75t_L)
    fanout: other dec_thread*: 0 of 3 ports reach flop D pins alone; ...
    fanout: other fl_valid*: 0 of 8 ports reach flop D pins alone; ...
    fanout: other ret_valid: 0 of 1 ports reach flop D pins alone; ...
    fanout: other ret_thread*: 0 of 3 ports reach flop D pins alone; ...

The top's setup at SS is now +89.9 ps, 19.9 ps under run 007's +109.8 ps. What
holds it is the routed hold repair at the decode stage's steering inputs. The
worst path (flow extraction +77.7 ps, ``make path-dtb_top
FROM='dec_thread[0]' TO='u_decode_in.enq_valid[4]$$_SDFF_PP0_/D'``)::

    dec_thread[0] (in)                            19.2   1012.2
    hold9256/Y (HB3xp67_ASAP7_75t_R)              87.0   1099.2
    port_buffer6434/Y (BUFx2_ASAP7_75t_R)         46.6   1145.8
    _31581_/Y (INVx1_ASAP7_75t_R)                 35.6   1181.3
    _31596_/Y (AND4x1_ASAP7_75t_R)                67.3   1248.6
    _31597_/Y (AND3x1_ASAP7_75t_R)                86.2   1334.8
    hold9280/Y (HB3xp67_ASAP7_75t_R)              97.2   1432.0
    u_decode_in.enq_valid[4]$_SDFF_PP0_/D                1432.1

Two hold cells take 184.2 ps of it, one at the port ahead of the port buffer and
one at the valid register's D pin. The decode inputs have a minimum input delay
of zero against the reference register, and under the derates a port
register's late clock can come about 45 ps after the reference register's early
one at FF (the top's settings, section "ports"), so the routed hold repair pads
these inputs. Without the two cells the path would have about 260 ps. Moving
that padding off the setup path (for example onto the registers' other inputs)
was not tried. The hold at FF
stays at +17.0 ps, and flat timing passes (below).

Scan enable in shift mode
-------------------------

Both shift SDCs leave ``scan_en`` free with the scan ports' budget against the
shift clock (3 ns at the partition's port, 2.5 ns at the top's). The partition's
worst setup in shift mode at SS is now a ``scan_en`` path (+6548.5 ps, to the
enqueue clock gate's ``SE``). ``make scan-en-report`` (commit ``6c6fad1``), run
on this run's hand-off views with ``make BUILD=<this run's build>
scan-en-report``, gave::

    dtb_thread SS: loads 2272
    dtb_thread SS: loads SDFH/SE 2202
    dtb_thread SS: loads ICG/SE 70
    dtb_thread SS: buffers and inverters 114
    dtb_thread SS: setup paths 2272, worst slack 6548.1 ps at u_enq_gate.u_icg/SE
    dtb_thread SS: latest arrival 3506.0 ps at u_replay_align.rpl_uop[135]$_SDFF_PP0_/SE
    dtb_thread FF: hold paths 2272, worst slack 36.3 ps at u_row_state.row_valid[48][3]$_SDFFE_PP0P_/SE
    dtb_thread FF: latest arrival 3300.1 ps at u_replay_align.rpl_uop[135]$_SDFF_PP0_/SE
    dtb_top SS: loads 3203
    dtb_top SS: loads SDFH/SE 3127
    dtb_top SS: loads ICG/SE 66
    dtb_top SS: loads DFFASRHQN/D 2
    dtb_top SS: loads dtb_thread/scan_en 8
    dtb_top SS: buffers and inverters 218
    dtb_top SS: setup paths 3203, worst slack 6649.3 ps at u_thread_2/scan_en
    dtb_top SS: latest arrival 3502.8 ps at u_reset_ctrl.partition_rst_n[1]$_DFF_P_/SE
    dtb_top FF: hold paths 3203, worst slack 42.1 ps at u_config_cdc.watermark[5]$_SDFF_PP0_/SE
    dtb_top FF: latest arrival 3178.6 ps at u_reset_ctrl.partition_rst_n[1]$_DFF_P_/SE

The arrivals count from the shift clock's edge and include the input delay.
The two ``DFFASRHQN`` D pins are the reset synchronizer's, which ``scan_en``
reaches through the reset control. ``make scan-en-report-case`` stopped on the
partition's functional SDC, where ``scan_en`` is held low, as it must. The
hand-off SDC sessions reproduce sign-off's worst slacks within 0.051 ps (below),
so these figures are those of sign-off's timing.

Across both levels, flat timing (sign-off's extraction) gives the whole tree:
21,371 loads, 1,130 buffers and inverters, latest arrival 3613.3 ps at SS and
3232.4 ps at FF, worst setup +6617.5 ps at ``u_thread_2/u_enq_gate.u_icg/SE`` and
worst hold +49.4 ps at FF at ``u_config_cdc.watermark[5]``'s ``SE``.

Hand-off SDCs
-------------

``make handoff-sdc-check`` on this run's hand-off, every figure within 1 ps, the
shift mode included now that ``scan_en`` is not held constant::

    PASS: dtb_thread func SS setup: hand-off +100.622 ps, sign-off +100.622 ps, difference +0.000 ps
    PASS: dtb_thread func FF hold: hand-off +12.156 ps, sign-off +12.105 ps, difference +0.051 ps
    PASS: dtb_thread shift SS setup: hand-off +6548.104 ps, sign-off +6548.104 ps, difference +0.000 ps
    PASS: dtb_thread shift FF hold: hand-off +12.156 ps, sign-off +12.105 ps, difference +0.051 ps
    PASS: dtb_top func SS setup: hand-off +89.921 ps, sign-off +89.921 ps, difference +0.000 ps
    PASS: dtb_top func FF hold: hand-off +16.955 ps, sign-off +16.955 ps, difference +0.000 ps
    PASS: dtb_top shift SS setup: hand-off +673.181 ps, sign-off +673.181 ps, difference +0.000 ps
    PASS: dtb_top shift FF hold: hand-off +16.955 ps, sign-off +16.955 ps, difference +0.000 ps
    handoff-sdc-check: 8 passed, 0 failed

Its failing case (the partition's functional SDC without the setup budget of
``enq_valid``) failed setup alone, as it must. ``doc/handoff_manifest.txt`` is
the manifest of this run's hand-off (18 files).

Flat timing and the skew between the levels
-------------------------------------------

With sign-off's extraction of both levels (frozen; the changed partition within
0.6 ps):

.. list-table::
   :header-rows: 1

   * - Session
     - Worst setup (ps)
     - Worst hold (ps)
     - Least budget margin, setup and hold (ps)
     - Top registers before / after a partition's mean, worst (ps)
   * - func SS
     - +67.9
     - +29.9
     - 93.3 (``rpl_req``), 20.3 (``occ_rows``)
     - 38.4 (``u_thread_3``) / 7.0 (``u_thread_4``)
   * - func FF
     - +287.8
     - +12.9
     - 379.4 (``rpl_req``), 8.6 (``rst_n``)
     - 28.5 (``u_thread_3``) / 8.1 (``u_thread_4``)
   * - shift SS
     - +673.2
     - +29.9
     - not judged in shift
     - not judged in shift
   * - shift FF
     - +946.1
     - +12.9
     - not judged in shift
     - not judged in shift

The bounds are 40 ps before and 15 ps after. By placement, before/after in ps::

    func SS: thread_0 31.1/-9.8, thread_1 36.6/-10.3, thread_2 37.5/-16.6, thread_3 38.4/-17.1,
             thread_4 22.6/7.0, thread_5 36.9/-7.3, thread_6 31.6/-6.5, thread_7 37.4/-5.9
    func FF: thread_0 21.6/-2.1, thread_1 21.8/-2.4, thread_2 27.6/-8.3, thread_3 28.5/-9.0,
             thread_4 11.4/8.1, thread_5 24.0/-5.4, thread_6 16.0/3.1, thread_7 26.2/-7.3

The early bound is met with 1.6 ps to spare at SS. Its failing case (budgets of
``occ_rows`` and ``enq_*`` cut, and the early bound cut) failed every placement,
as it must.

The tree's target of 30 ps (twice the late bound) was chosen from three builds
of the top at this commit with only the target changed in
``flow/clock_tree.tcl``, each through hold repair and flat timing with the
flow's extraction (sign-off's needs a whole run):

.. list-table::
   :header-rows: 1

   * - Target
     - Deepest level
     - Registers' mean after hold repair, SS
     - Before / after, worst at SS
     - Before / after, worst at FF
     - Flat timing
   * - 15 ps
     - 17
     - 467.1 ps
     - 44.8 / 27.0
     - 44.6 / 17.8
     - fails both bounds
   * - 30 ps (this run)
     - 16
     - 337.4 ps
     - 38.9 / 7.9
     - 26.6 / 3.3
     - passes
   * - 55 ps
     - 15
     - 387.4 ps
     - 46.0 / -10.5
     - 34.8 / 9.5
     - fails the early bound

At 15 ps the tree builder reported that the 48 ps it keeps back for legalizing
and routing took up the whole target, and it built a tree whose registers' mean
came 130 ps later than at 30 ps. The builds were made in separate clones with
their own build folders, and were not kept in the project.

Other figures of this run
-------------------------

* Late change: ``flow/eco_thread.tcl`` added 20 cells and touched 48 nets;
  sign-off's comparison with the frozen database counts 20 cells added, none
  removed, resized or moved, and 58 nets routed again.
* Flush compare reserve for the late change, flow timing of the routed
  partition: +134.5 ps at SS (+134.4 ps with the change), at least 100 ps
  required. It was +161.0 ps on the partition layout of run 009, before run 013
  kept less of the partition's M5 back (run 013).
* Hold cells of the top, ``python3 runs/012_hold_cells.py`` on the final DEF:
  1,260 (decode register inputs 533, flush and retirement registers 153, scan
  inputs 28 of which 4 into the status counters, replay outputs and return
  registers 532, stall unit 8, others 6), against 2,033 in version 1.0; 26,711
  own cells after routing.
* Global route: 4 tracks of overflow at the top and 1 in the partition, all on
  M4. ``make congestion-dtb_top`` lists the top's over-full gcells::

      M4      4827150   2844081  4 (406.98, 21.09) 12/11 (217.17, 23.37) 13/12 (197.22, 24.51) 13/12 (197.22, 26.79) 13/12

  Each lies within 0.9 um west of an M5 strap pair (197.694, 217.710 and
  407.862 um). The partition's one track is on a gcell edge that the list misses
  (run 013).
* Own checks: the scan shift through all 34 chains (20,745 flops, one lockup
  latch) and the known outputs after reset passed on the frozen and the
  changed netlists; the collision test failed on the frozen partition netlist
  (7 errors) and passed on the changed one; the equivalence proofs of the
  placed netlists of both levels gave ``EQUIVALENT``; ``check-feed-points``
  found the feed points equal to the routed top's.
* Targets (``make check-targets``): SLVT share 9.19% in the partition (changed
  9.17%) and 5.33% at the top; static IR drop over both levels 2.065% VDD and
  1.944% VSS (changed 2.064% and 1.944%); flush to first replayed group 8 cycles
  at worst in the benches' runs.

Function
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Lines
     - Branches
     - Mutants
     - Control mutants
   * - ``dtb_thread``, ``dtb_thread.eco``
     - 99.0%
     - 98.6%
     - 29 of 30
     - 20 of 20
   * - ``dtb_top``, ``dtb_top.eco``
     - 99.2%
     - 99.0%
     - 30 of 30
     - 20 of 20

The partition's survivor is mutant 5, the SRAM write clock inverted. The
macro's Liberty (``fakeregfile_64x64``) takes a write on the rising edge of
``wclk`` with 50 ps of setup and hold on the write pins, and gives read data
218 ps after ``rclk``, with no check between the two clocks. The write pins
come from registers and hold for the whole cycle, so an inverted write clock
stores the same word half a cycle (625 ps) early, well inside both windows.
Only a read of the same row at the rising edge of the write could tell the two
apart, and the design never reads a row in the cycle in which it writes it.
No cycle-based simulation of the design can therefore show this mutant, and
it stays listed. No directed run for it was added.

What was not run or stays open
------------------------------

These runs were not ``--release`` runs. The ``latency-bound`` and
``grt-overflow`` rows of ``signoff/pending`` stay. Flat timing's timer does not
time the lockup latch's link (run 008). The scan enable figures above come from
``make scan-en-report`` run after this run on its hand-off views, since the
target was added after ``41973f5``.
