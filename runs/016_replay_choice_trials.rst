Run 016: choosing the replayed group in the return cycle
========================================================

A memory-ordering flush in cycle c whose grant of c+6 is lost to a flush of
the granted thread in c+6 or c+7 misses the 8-cycle bound, since no grant after
c+6 reaches ``rpl_`` by c+8. We tried three designs that choose the group in
the return cycle instead, each on the RTL of 940a852 (version 1.1) through
synthesis and placement of the top with the flow of that commit. The DTB design
plan, section "Lost grants", gives the argument and the decision. This record
gives the paths.

Each design is a patch in ``runs/016_replay_choice/`` (``design_1.patch`` to
``design_3.patch``). To rebuild one, apply it to a clean checkout of 940a852
and run ``make place-dtb_top``. Each patch also carries a change to
``flow/scan_stitch.tcl``: with the new RTL the top's first chain ended on two
synchronizer stages in a row, and the stitch then moves the nearest group
before them that ends on another flop to the end. The partition is not
changed by any of them.

Designs
-------

1. Every return stage becomes a multiplexer that takes its own group when its
   thread is offered and not flushed on the port in the return cycle or in the
   west register, and either the grant is lost or it is the grant. In the
   cohort's last cycle the arbiter offers its other waiting first groups
   beside the grant. A group taken ahead of its grant is not sent again at
   that grant.
2. Design 1 for the stages of threads 0 to 4 on the west chain, and one group
   chosen a cycle ahead on the east chain of threads 5 to 7, with the choice
   between the chains at the middle. The arbiter is that of 1.1.
3. One group chosen a cycle ahead on each chain, and the choice between the
   two chains made at the south register in the return cycle. The arbiter is
   that of 1.1.

Results
-------

Placed top at SS, ideal clocks, placement parasitics, worst setup slack of
``core_clk``. The flush ports' input delay of 685 ps leaves 482 ps to the
south register after its setup time and the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Design
     - Worst slack
     - Bound
   * - 1
     - -298.2 ps (TNS -145,476.6 ps)
     - Kept: every waiting first group is offered in c+7 and chosen in it.
   * - 2
     - -138.8 ps
     - Missed: threads 0, 5, 6 and 7 flushed in c, thread 0 again in c+5,
       thread 5 in c+6 and thread 6 in c+7. Thread 7 leaves in c+9.
   * - 3
     - +24.1 ps
     - Missed: threads 0 to 3 flushed in c, thread 0 again in c+5, thread 1
       in c+6 and thread 2 in c+7. Thread 3 leaves in c+9.

Design 1's worst path starts at ``fl_valid[6]`` and ends at the south
register through the east end's stage::

    685.0  685.0 ^ input external delay
     23.5  708.5 ^ fl_valid[6] (in)
    ...            five repeaters, 170.7 ps
      30.2  909.4 ^ _21159_/Y (AND2x4_ASAP7_75t_SL)
    ...            grant and data terms of all threads, 118.8 ps
    ...            three repeaters to the east end, 96.1 ps
      15.1 1190.0 ^ u_replay_return.u_east_end/_0011_/Y (INVx11_ASAP7_75t_SL)
      24.3 1214.3 ^ u_replay_return.u_east_end/rebuffer6725/Y (BUFx12f_ASAP7_75t_SL)
      22.7 1236.9 ^ u_replay_return.u_east_end/_0092_/Y (AND2x2_ASAP7_75t_SL)
      43.5 1280.4 ^ u_replay_return.g_stage[1].u_east/_0111_/Y (AO22x2_ASAP7_75t_SL)
      64.2 1344.6 ^ u_replay_return.g_stage[2].u_east/_0108_/Y (AO22x2_ASAP7_75t_SL)
      69.5 1414.0 ^ u_replay_return.g_stage[3].u_east/_0103_/Y (AO32x2_ASAP7_75t_SL)
      49.5 1463.5 ^ _27410_/Y (AO22x2_ASAP7_75t_SL)
                     1167.2   data required time
                     -298.2   slack (VIOLATED)

Without its selection logic (149.0 ps) the path would still take 23.5 ps at
the port, 266.7 ps of repeaters to the east end, 90.1 ps of fan-out to the
stage's 532 multiplexers and 251.1 ps back along the chain to the D pin,
149.2 ps more than the 482 ps. Every flush port
reaches the south register within 4 ps of the worst slack (-294.5 to -298.2
ps), because every stage waits for the terms that cross the threads. After the
clock tree the flush ports' reference pin is clocked about 60 ps after the
south register (run 014's routed top: 368.0 ps against 309.3 ps), which takes
that much more.

Design 2's worst path, ``fl_valid[6]`` through stage 1 of the west chain,
spends 171.8 ps reaching the selection logic, 131.4 ps in it, 69.8 ps in the
stage's fan-out and 246.4 ps along the chain and the middle's selection. Every
flush port is within 18 ps of the worst slack (-120.9 to -138.8 ps).

Design 3 closes at placement with +24.1 ps: its late path ends at the middle,
where one bit chooses between the two chains. It cannot keep the bound, since
each half offers one group per return cycle.

What was not done
-----------------

The designs were not simulated: the bench's reference model follows the
specification of 1.1, and the failing cases of designs 2 and 3 are worked by
hand from their patches and the arbiter's rules. No design went past
placement, and no timing repair beyond the flow's own at placement was tried
on designs 1 and 2.
