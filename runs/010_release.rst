010: the release run of version 1.0
====================================

Commit ``6653326``, cloned into a new folder with an empty build folder and run
as ``make signoff SIGNOFF_RELEASE=1`` on 15 cores, so that the four whole
sign-offs ran as ``signoff run --release``. The run compared its figures with
``runs/signoff.csv`` (the ``record`` check) instead of writing them::

    signoff: 18 passed, 0 failed in 8644 s

The 18 steps were the four layout steps (both levels, the late change and its
views) and, from the run's log::

    eq-dtb_thread: passed after 577 s
    eq-dtb_top: passed after 600 s
    signoff-run-dtb_thread: passed after 1687 s
    signoff-run-dtb_thread.eco: passed after 1715 s
    own-checks: passed after 1766 s
    own-checks-eco: passed after 1825 s
    eco-collision: passed after 1867 s
    signoff-run-dtb_top.eco: passed after 8032 s
    signoff-run-dtb_top: passed after 8098 s
    flat-timing-eco: passed after 8383 s
    flat-timing: passed after 8384 s
    flat-timing-case: passed after 8640 s
    check-targets-eco: passed after 8644 s
    check-targets: passed after 8644 s

The two equivalence steps prove the placed netlists of both levels equal to the
RTL with ``scan_en`` held low, as CI does; the final netlists are proved by
sign-off's own equivalence check in each whole run.

The layouts came out the same as in runs 008 and 009, byte for byte, and
``make handoff`` in the release's build folder wrote a manifest equal to
``doc/handoff_manifest.txt`` in all 18 files.

Verdicts
--------

::

    SIGNOFF PASS dtb_thread: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtb_thread.eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dtb_top.eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Worst slacks and IR drop
------------------------

::

    dtb_thread:
        slack setup/func/SS: 0.10254 ns (at least 0), enq_valid to u_enq_gate.u_icg/ENA
        slack hold/func/FF: 0.012159 ns (at least 0), enq_uop[256] to enq_uop_q[256]$_DFF_P_/D
        slack setup/shift/SS: 6.76 ns (at least 0), scan_in[0] to enq_uop_q[83]$_DFF_P_/SI
        slack hold/shift/FF: 0.012159 ns (at least 0), enq_uop[256] to enq_uop_q[256]$_DFF_P_/D
        ir drop/VDD: 0.68243 % (at most 0.8), 4.78 mV at u_sram_array.u_sram_0.u_macro (4.612, 78.72)
        ir drop/VSS: 0.67457 % (at most 0.8), 4.72 mV at u_sram_array.u_sram_7.u_macro (52.628, 50.64)
    dtb_thread.eco:
        slack setup/func/SS: 0.10058 ns (at least 0), enq_valid to u_enq_gate.u_icg/ENA
        slack hold/func/FF: 0.012293 ns (at least 0), enq_uop[256] to enq_uop_q[256]$_DFF_P_/D
        slack setup/shift/SS: 6.758 ns (at least 0), scan_in[0] to enq_uop_q[83]$_DFF_P_/SI
        slack hold/shift/FF: 0.012293 ns (at least 0), enq_uop[256] to enq_uop_q[256]$_DFF_P_/D
        ir drop/VDD: 0.68243 % (at most 0.8), 4.78 mV at u_sram_array.u_sram_0.u_macro (4.612, 78.72)
        ir drop/VSS: 0.67443 % (at most 0.8), 4.72 mV at u_sram_array.u_sram_7.u_macro (52.628, 50.64)
    dtb_top:
        slack setup/func/SS: 0.058118 ns (at least 0), dec_mask[2] to u_decode_in.drop[7]$_SDFF_PP0_/D
        slack hold/func/FF: 0.017074 ns (at least 0), u_replay_return.rpl_uop[341]$_SDFF_PP0_/QN to u_replay_return.rpl_uop[342]$_SDFF_PP0_/SI
        slack setup/shift/SS: 0.71754 ns (at least 0), u_config_cdc.hold_enable[0]$_DFF_P_/QN to u_config_cdc.enable[0]$_SDFF_PP1_/D
        slack hold/shift/FF: 0.017074 ns (at least 0), u_replay_return.rpl_uop[341]$_SDFF_PP0_/QN to u_replay_return.rpl_uop[342]$_SDFF_PP0_/SI
        ir drop/VDD: 1.3819 % (at most 2.2), 9.67 mV at u_thread_4 (393.372, 92.157)
        ir drop/VSS: 1.2691 % (at most 2.2), 8.88 mV at u_thread_5 (453.42, 91.773)
    dtb_top.eco:
        slack setup/func/SS: 0.058118 ns (at least 0), dec_mask[2] to u_decode_in.drop[7]$_SDFF_PP0_/D
        slack hold/func/FF: 0.017074 ns (at least 0), u_replay_return.rpl_uop[341]$_SDFF_PP0_/QN to u_replay_return.rpl_uop[342]$_SDFF_PP0_/SI
        slack setup/shift/SS: 0.71754 ns (at least 0), u_config_cdc.hold_enable[0]$_DFF_P_/QN to u_config_cdc.enable[0]$_SDFF_PP1_/D
        slack hold/shift/FF: 0.017074 ns (at least 0), u_replay_return.rpl_uop[341]$_SDFF_PP0_/QN to u_replay_return.rpl_uop[342]$_SDFF_PP0_/SI
        ir drop/VDD: 1.3813 % (at most 2.2), 9.67 mV at u_thread_4 (393.372, 92.157)
        ir drop/VSS: 1.2687 % (at most 2.2), 8.88 mV at u_thread_5 (453.42, 91.773)

Function at a release
---------------------

A release counts only each level's own bench, not the partition testbench that
the partitions' configurations add as an extra bench. The partition then reads
28 of 30 mutants and 19 of 20 in control logic, against bars of 85% and 70%,
and the same coverage as before (99.0% of lines, 98.6% of branches). Its
survivors are the SRAM write clock inverted (mutant 5) and two mutants that
hold ``rst_n`` high, at ``fl_valid_q`` (mutant 3) and at ``row_valid`` (mutant
102). The partition testbench's one-cycle reset catches those two, which is why
it stays in the configurations. The top holds a partition's ``rst_n`` low for
several cycles, and as we read the RTL both registers are then loaded from inputs
that are themselves in reset, so the top's bench cannot see them. The top reads 30 of 30
and 20 of 20.

Own checks
----------

The lines below are, in order, the scan shift of the partition and of the top
with the lockup latch, the known outputs after reset, the collision test, the
targets, the worst paths of flat timing in its four sessions (func SS, func FF,
shift SS, shift FF) and its failing case. The same checks passed on the changed
netlists.

::

    4 passed, 0 failed
    scan shift dtb_top: 34 chains traced in build/dtb_thread/6_final.v build/dtb_top/6_final.v (20745 of 20745 flops, 1 lockup latches) in 2.7 s
    chain 32: passed, 1564 flops, not inverting, 3139 bits
    chain 33: passed, 1565 flops, inverting, 3138 bits
    34 passed, 0 failed
    7 passed, 0 failed
    5 passed, 0 failed
    collision: fails on the frozen netlist and passes on the changed one
    PASS: SLVT share of dtb_thread 9.19% (1,085 of 11,802 standard cells in build/dtb_thread/6_final.v, left out 8 fakeregfile_64x64, 1,189 physical-only cells), at most 32%
    PASS: SLVT share of dtb_top 5.80% (1,589 of 27,411 standard cells in build/dtb_top/6_final.v, left out 8 dtb_thread, 6,959 physical-only cells), at most 32%
    PASS: static IR drop on VDD over both levels 0.682% (dtb_thread) + 1.382% (dtb_top) = 2.064%, at most 3%
    PASS: static IR drop on VSS over both levels 0.675% (dtb_thread) + 1.269% (dtb_top) = 1.944%, at most 3%
    PASS: latency from flush to the first replayed group 8 cycles (largest, from build/signoff/dtb_top/report.json), at most 8
    PASS: latency from flush to the first replayed micro-op 8 cycles (largest, from build/signoff/dtb_top/report.json), at most 8
    worst setup slack 45.6 ps, dec_mask[2] to u_decode_in.drop[7]$_SDFF_PP0_/D, 0 failing ends
    worst hold slack 31.1 ps, u_thread_0/fl_valid_q$_SDFF_PP0_/QN to u_thread_0/fl_replay_q$_DFF_P_/SI, 0 failing ends
    worst setup slack 295.6 ps, dec_mask[2] to u_decode_in.drop[3]$_SDFF_PP0_/D, 0 failing ends
    worst hold slack 12.3 ps, u_thread_0/u_replay_seq.groups[4]$_SDFFE_PP0P_/QN to u_thread_0/u_row_state.g_row[53].tag[5]$_DFF_P_/SI, 0 failing ends
    worst setup slack 1018.7 ps, u_config_cdc.reset_seen$_SDFFE_PP1P_/QN to u_config_cdc.u_flag_sync.meta$_SDFF_PP0_/D, 0 failing ends
    worst hold slack 41.0 ps, u_thread_0/u_row_state.fl_nomatch$_SDFF_PP0_/QN to u_thread_0/u_row_state.ret_empty$_SDFF_PP0_/SI, 0 failing ends
    worst setup slack 1140.9 ps, u_config_cdc.reset_seen$_SDFFE_PP1P_/QN to u_config_cdc.u_flag_sync.meta$_SDFF_PP0_/D, 0 failing ends
    worst hold slack 15.4 ps, u_thread_6/u_row_state.fl_nomatch$_SDFF_PP0_/QN to u_thread_6/u_row_state.ret_empty$_SDFF_PP0_/SI, 0 failing ends
    flat timing: 4 passed, 0 failed in 285 s (4 sessions at once, one thread each); reports in build/flat_timing
    flat-timing-case: flat timing failed both cut budgets in every placement, as it must

What was not run or stays open
------------------------------

The ``latency-bound`` row of ``signoff/pending`` stays. The lockup latch's link
is not timed by flat timing's timer (run 008). Global route overflow is 3 tracks
at the top and 4 in the partition (runs 008 and 009).
