Runs
====

This folder keeps the runs of the two levels that decided something, one row
per level and run, with a short record of each run beside this file. Timing is
setup at the SS corner with the functional constraints (5% derates, setup
uncertainty, ideal clocks) and placement parasitics. The targets at placement
are a worst slack no worse than -62 ps on ``core_clk`` and -125 ps on
``fab_clk`` (5% of the period), and 100 ps of slack on the partition's flush
compare.

.. list-table:: Layout runs
   :header-rows: 1
   :widths: 9 11 11 15 13 8 8 11 8 14

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow (tracks)
     - DRC
     - Area (um²)
   * - 001
     - RTL of 944a473
     - ``dtb_thread``
     - synthesis
     - not recorded
     - not recorded
     - not measured
     - not measured
     - not measured
     - 1,309.8 (cells)
   * - 001
     - RTL of 944a473
     - ``dtb_top``
     - synthesis
     - not recorded
     - not recorded
     - not measured
     - not measured
     - not measured
     - 1,847 (cells)
   * - 002
     - before c855b86
     - ``dtb_thread``
     - placement
     - not recorded
     - not recorded
     - not measured
     - not recorded
     - not measured
     - not recorded
   * - 002
     - before c855b86
     - ``dtb_top``
     - detailed placement without timing repair
     - about -604
     - not recorded
     - not measured
     - not recorded
     - not measured
     - not recorded
   * - 003
     - before c855b86
     - ``dtb_top``
     - placement
     - -604, before setup repair
     - not recorded
     - not measured
     - 212,769
     - not measured
     - not recorded
   * - 003
     - trial of c855b86
     - ``dtb_top``
     - placement
     - +155.7
     - not recorded
     - not measured
     - 67
     - not measured
     - not recorded
   * - 004
     - f09b348
     - ``dtb_thread``
     - detailed placement
     - +151.7
     - 0
     - not measured
     - 2
     - not measured
     - 3,454 (48.6%)
   * - 004
     - f09b348
     - ``dtb_top``
     - detailed placement
     - +153.4 (``fab_clk`` +604.6)
     - 0
     - not measured
     - 61
     - not measured
     - 61,983 (47.7%)
   * - 005
     - 7c26f53
     - ``dtb_top`` with the eight ``dtb_thread``, flat
     - routed, flat timing
     - +82.1 (flat, SS)
     - 0
     - +4.9 (FF)
     - not measured
     - not measured
     - not measured
   * - 006
     - a1e91e9
     - ``dtb_thread``
     - routed, whole sign-off
     - +82.5 (sign-off, SS)
     - 0
     - +3.8 (FF)
     - 0 over real tracks
     - 0
     - 1,660.1 (cells)
   * - 006
     - 8af95a1
     - ``dtb_top``
     - routed, sign-off timing subset
     - +72.9 (sign-off, SS)
     - 0
     - +2.3 (FF)
     - 113
     - 0 (router)
     - not recorded
   * - 007
     - 9fee2ee
     - ``dtb_thread``
     - routed, whole sign-off, SIGNOFF PASS
     - +102.5 (sign-off, SS)
     - 0
     - +12.2 (FF)
     - 0 over real tracks
     - 0
     - 1,741.5 (cells), 51.3%
   * - 007
     - f7c5ea8
     - ``dtb_thread`` with the late change
     - changed routed database, whole sign-off, SIGNOFF PASS
     - +100.6 (sign-off, SS)
     - 0
     - +12.3 (FF)
     - not run (the change routes incrementally)
     - 0
     - 1,744.3 (cells)
   * - 007
     - 95ad8ed
     - ``dtb_top``
     - routed, whole sign-off
     - +109.8 (sign-off, SS)
     - 0
     - +10.9 (FF)
     - 18
     - 0 (router)
     - 3,679.1 (cells), 48.1% with the partitions
   * - 007
     - 95ad8ed
     - ``dtb_top`` with the eight changed partitions
     - whole sign-off
     - +109.8 (sign-off, SS)
     - 0
     - +10.9 (FF)
     - 18
     - 0 (router)
     - 3,679.1 (cells), 48.1% with the partitions
   * - 008
     - 5b331cf
     - ``dtb_top``
     - routed, flow reports
     - +59.7 (flow, SS)
     - 0
     - +17.5 (FF, flow)
     - 3
     - 0 (router)
     - 27,411 cells of its own after routing
   * - 009
     - 5b331cf
     - ``dtb_thread``
     - routed, whole sign-off, SIGNOFF PASS
     - +102.5 (sign-off, SS)
     - 0
     - +12.2 (FF)
     - 4 over the router's adjusted capacity (M3)
     - 0
     - 1,741.5 (cells), 51.3%
   * - 009
     - 5b331cf
     - ``dtb_thread`` with the late change
     - changed routed database, whole sign-off, SIGNOFF PASS
     - +100.6 (sign-off, SS)
     - 0
     - +12.3 (FF)
     - not run (the change routes incrementally)
     - 0
     - 1,744.3 (cells)
   * - 009
     - 5b331cf
     - ``dtb_top``
     - routed, whole sign-off, SIGNOFF PASS
     - +58.1 (sign-off, SS)
     - 0
     - +17.1 (FF)
     - 3
     - 0 (router)
     - 3,412.8 (cells), 47.9% with the partitions
   * - 009
     - 5b331cf
     - ``dtb_top`` with the eight changed partitions
     - whole sign-off, SIGNOFF PASS
     - +58.1 (sign-off, SS)
     - 0
     - +17.1 (FF)
     - 3
     - 0 (router)
     - 3,412.8 (cells), 47.9% with the partitions
   * - 010
     - 6653326
     - both levels, frozen and changed
     - release run, four whole sign-offs with ``--release``, SIGNOFF PASS
     - as in 009
     - 0
     - as in 009
     - as in 009
     - 0
     - as in 009 (same layouts)
   * - 012
     - 1630afd
     - ``dtb_top``, chains stitched by clock gate
     - routed, sign-off's slack, electrical, structure and constrained checks
     - +110.8 (sign-off, SS)
     - 0
     - +16.9 (FF)
     - 1
     - 0 (router)
     - 26,688 cells of its own after routing
   * - 013
     - 28f6ff5
     - ``dtb_thread``
     - routed, sign-off's slack, electrical and clocks checks alone, pass
     - +100.8 (sign-off, SS)
     - 0
     - +12.1 (FF)
     - 1 (M4)
     - 0 (router)
     - 3,650 (placed design), 51%
   * - 013
     - 28f6ff5
     - ``dtb_top``
     - routed, sign-off's slack, electrical and clocks checks alone, pass
     - +97.9 (sign-off, SS)
     - 0
     - +17.5 (FF)
     - 1 (M4)
     - 0 (router)
     - 62,428 (placed design), 48%
   * - 014
     - 41973f5
     - ``dtb_thread``
     - routed, whole sign-off, SIGNOFF PASS
     - +100.8 (sign-off, SS)
     - 0
     - +12.1 (FF)
     - 1 (M4)
     - 0
     - 1,742.8 (cells), 51.3%
   * - 014
     - 41973f5
     - ``dtb_thread`` with the late change
     - changed routed database, whole sign-off, SIGNOFF PASS
     - +100.6 (sign-off, SS)
     - 0
     - +12.1 (FF)
     - not run (the change routes incrementally)
     - 0
     - 1,745.6 (cells)
   * - 014
     - 41973f5
     - ``dtb_top``, frozen and with the eight changed partitions
     - routed, whole sign-off, SIGNOFF PASS
     - +89.9 (sign-off, SS)
     - 0
     - +17.0 (FF)
     - 4 (M4)
     - 0 (router)
     - 3,354.1 (cells), 47.9% with the partitions
   * - 015
     - f93d8a5
     - both levels, frozen and changed
     - release run, four whole sign-offs with ``--release``, SIGNOFF PASS
     - as in 014
     - 0
     - as in 014
     - as in 014
     - 0
     - as in 014 (same layouts)
   * - 016
     - 940a852 with ``016_replay_choice/design_1.patch``
     - ``dtb_top``, replay choice in the return cycle at every stage
     - detailed placement
     - -298.2
     - -145,476.6
     - not measured
     - not recorded
     - not measured
     - not recorded
   * - 016
     - 940a852 with ``016_replay_choice/design_2.patch``
     - ``dtb_top``, replay choice at the western stages
     - detailed placement
     - -138.8
     - not recorded
     - not measured
     - not recorded
     - not measured
     - not recorded
   * - 016
     - 940a852 with ``016_replay_choice/design_3.patch``
     - ``dtb_top``, replay choice between the chains
     - detailed placement
     - +24.1
     - 0
     - not measured
     - not recorded
     - not measured
     - 61,871 (placed), 48%
   * - 017
     - 825b1b7
     - ``dtb_top``
     - routed, sign-off's slack, ir and clocks checks alone
     - +161.5 (sign-off, SS)
     - 0
     - +13.2 (FF)
     - 1 (M2)
     - 0 (router)
     - 26,075 cells of its own after routing
   * - 018
     - 08ea56e
     - both levels, frozen and changed
     - routed, whole sign-off: partitions SIGNOFF PASS, top SIGNOFF OPEN
       (latency goals); flat timing and the hand-off SDC check fail
     - partition +100.8, top +161.5 (sign-off, SS)
     - 0
     - partition +12.1, top +13.2 (FF)
     - top 1 (M2), partition 1 (M4)
     - 0
     - top 3,428.6 (cells)
   * - 019
     - 108645f
     - both levels, frozen and changed, the top's grid as in 1.1
     - routed, whole sign-off: partitions SIGNOFF PASS, top SIGNOFF OPEN
       (latency goals); every own step passes
     - partition +100.8, top +140.4 (sign-off, SS)
     - 0
     - partition +12.1, top +12.9 (FF)
     - top 4 (M4), partition 1 (M4)
     - 0
     - top 3,271.8 (cells)
   * - 020
     - 0cdd3a1 with ``020_partition_clock_tree/design.patch``
     - ``dtb_top``
     - routed, flat timing with the flow's extraction; no sign-off check
     - +76.9 (flat timing, SS)
     - not recorded
     - +12.9 (flat timing, FF)
     - 1
     - 0 (router)
     - not recorded
   * - 021
     - 1038033
     - both levels, frozen and changed
     - routed, release run: partitions SIGNOFF PASS, top SIGNOFF FAIL on its
       latency goals alone; every own step passes
     - partition +100.8, top +140.4 (sign-off, SS)
     - 0
     - partition +12.1, top +12.9 (FF)
     - top 4 (M4), partition 1 (M4)
     - 0
     - top 3,271.8 (cells)
   * - 022
     - 1709579 (trial 3)
     - ``dtb_top``
     - routed, sign-off ``--only parasitics,slack,clocks,electrical``, flat
       timing with sign-off's extraction
     - top +154.4 (sign-off, SS)
     - 0
     - top +14.8 (FF)
     - 4 (M4), global route as in run 019
     - not run
     - not recorded
   * - 023
     - 1709579
     - both levels, frozen and changed
     - routed, whole sign-off: partitions SIGNOFF PASS, top SIGNOFF OPEN
       (latency goals); every own step passes
     - partition +100.8, top +154.4 (sign-off, SS)
     - 0
     - partition +12.1, top +14.8 (FF)
     - top 4 (M4), partition 1 (M4)
     - 0
     - top 3,294.3 (cells)
   * - 024
     - 87264ee
     - both levels, frozen and changed
     - routed, release run: partitions SIGNOFF PASS, top SIGNOFF FAIL on its
       latency goals alone; every own step passes
     - partition +100.8, top +154.4 (sign-off, SS)
     - 0
     - partition +12.1, top +14.8 (FF)
     - top 4 (M4), partition 1 (M4)
     - 0
     - top 3,294.3 (cells)
   * - 025
     - 113f509, b10ab5d, 7773b0e (trials)
     - both levels with spares; ``dtb_top`` routed stage
     - placement of the spare clusters; record run of 113f509 stopped after
       the partitions (SIGNOFF PASS, base layers kept); four trials of the
       clock trims on sign-off's extraction
     - partition +98.0 (sign-off, SS); top +68.0 at placement
     - 0
     - partition +11.5 (FF)
     - not recorded
     - 0 (partition)
     - partition 1,730.5 (cells)
   * - 026
     - 7773b0e
     - both levels, frozen and changed
     - routed, record run: every sign-off as expected, flat timing failing
       the early bound at ``u_thread_7`` (41.6 ps)
     - partition +98.0, top +151.0 (sign-off, SS)
     - 0
     - partition +11.5, top +15.6 (FF)
     - top 4 (3 M2, 1 M4), partition 2 (M2, M3)
     - 0
     - not recorded
   * - 027
     - a8838ed
     - both levels, frozen and changed
     - routed, record run: partitions SIGNOFF PASS, top SIGNOFF OPEN
       (latency goals); every own step passes
     - partition +98.0, top +152.7 (sign-off, SS)
     - 0
     - partition +11.5, top +15.5 (FF)
     - top 4 (3 M2, 1 M4), partition 2 (M2, M3)
     - 0
     - top 3,356.3 (cells)
   * - 028
     - 56e89a7
     - both levels, frozen and changed
     - routed, release run: partitions SIGNOFF PASS, top SIGNOFF FAIL on its
       latency goals alone; every own step passes
     - partition +98.0, top +152.7 (sign-off, SS)
     - 0
     - partition +11.5, top +15.5 (FF)
     - top 4 (3 M2, 1 M4), partition 2 (M2, M3)
     - 0
     - top 3,356.3 (cells)
   * - 029
     - 9e203f7
     - both levels, frozen and changed
     - routed, whole sign-off with the assertions turned off in scan shift:
       partitions SIGNOFF PASS, top SIGNOFF OPEN (latency goals); every own
       step passes; layouts and hand-off views as in run 028
     - partition +98.0, top +152.7 (sign-off, SS)
     - 0
     - partition +11.5, top +15.5 (FF)
     - top 4 (3 M2, 1 M4), partition 2 (M2, M3)
     - 0
     - top 3,356.3 (cells)
   * - 030
     - 2e0a60e
     - both levels, frozen and changed
     - routed, record run of version 1.3.1 with the scan shift case:
       partitions SIGNOFF PASS, top SIGNOFF OPEN (latency goals); every own
       step passes
     - partition +98.0, top +152.7 (sign-off, SS)
     - 0
     - partition +11.5, top +15.5 (FF)
     - top 4 (3 M2, 1 M4), partition 2 (M2, M3)
     - 0
     - top 3,356.3 (cells)
   * - 031
     - 13bfb37
     - both levels, frozen and changed
     - routed, release run of version 1.3.1: partitions SIGNOFF PASS, top
       SIGNOFF FAIL on its latency goals alone; every own step passes
     - partition +98.0, top +152.7 (sign-off, SS)
     - 0
     - partition +11.5, top +15.5 (FF)
     - top 4 (3 M2, 1 M4), partition 2 (M2, M3)
     - 0
     - top 3,356.3 (cells)

"Not measured" means the stage does not give the figure. Hold waits for the
clock tree, DRC for routing, and overflow for a placement. "Not recorded"
means the run gave the figure but it was not kept with these records. Area is
the cell area from synthesis, or the placed design area with its utilization
(cells, taps and the SRAMs, and at the top the eight partitions as well).

The records are:

* ``001_first_synthesis.rst``: the first synthesis and the corrected size.
* ``002_first_placement.rst``: the first placements, the first port budgets
  and setup repair at detailed placement.
* ``003_top_return_congestion.rst``: the merged return mux and the kept return
  stages.
* ``004_placement_after_fixes.rst``: both levels through detailed placement
  with the fixes in.
* ``005_first_flat_timing.rst``: the first flat timing across both levels,
  and the port budgets against it.
* ``006_routed_levels.rst``: both levels routed, the SRAM pitch for pin
  access, the SRAM strap offset for the partition's IR drop, and the
  partition's whole sign-off.
* ``007_budgets_and_first_top_run.rst``: the partition budgets from flat
  timing, the top's first whole runs, the top's routing settings and reset
  registers, RTL freeze, the late change and the sign-off of both levels
  with and without it.
* ``008_closure_layouts.rst``: the top's grid and IR drop by layer, the
  views' clock, hold at the top, the partition budgets in the flow and in
  flat timing, the shift constraints, the remaining overflow and the latency
  bound.
* ``009_whole_signoff.rst``: ``make signoff`` from an empty build folder, the
  four whole sign-off runs in SIGNOFF PASS, and the own checks.
* ``010_release.rst``: the release run of version 1.0, with ``--release``.
* ``011_geometry_from_design.rst``: the SRAM's size, the partition's outline, the M7 pairs over
  the SRAM columns and the top's IR feed points read from the design, with both levels and the
  late change rebuilt byte for byte.
* ``012_scan_stitch_by_group.rst``: the top's chains stitched by clock gate,
  and the hold cells by endpoint before and after, counted by
  ``012_hold_cells.py``.
* ``013_global_route_overflow.rst``: the global route overflow of both levels
  by layer and gcell, the top's clock trunks moved into the channels and the
  partition's M5 reserve, and the one track left at each level.
* ``014_whole_signoff_1_1.rst``: ``make signoff`` from an empty build folder on
  the layouts of version 1.1, the four whole runs in SIGNOFF PASS, the top's
  setup margin with the paths before and after, ``scan_en`` in shift mode, the
  hand-off SDC check, the skew between the levels and the tree's target.
* ``015_release_1_1.rst``: the release run of version 1.1, with ``--release``.
* ``016_replay_choice_trials.rst``: three designs that choose the replayed
  group in the return cycle, their placement paths and failing cases, and why
  the arbiter of 1.1 stays.
* ``017_top_margins.rst``: the top's routed hold repair padding only the ends
  under its margin, the hold cells by class and their causes, the trials of
  placing the partitions' clocks against the bound between the levels, and
  the M5 via stacks thinned in the band rows next to the partitions.
* ``018_whole_signoff_1_2.rst``: the whole sign-off of the candidate for 1.2,
  with the latency goals open, the skew between the levels 0.6 ps over its
  early bound and the top's hand-off hold at FF 1.3 ps from sign-off's.
* ``019_whole_signoff_1_2.rst``: the whole sign-off of the candidate for 1.2
  with the top's grid of 1.1, every step passing and the top open on its
  latency goals alone; ``runs/signoff.csv`` comes from it.
* ``020_partition_clock_tree.rst``: a clock tree of the partitions' own with
  their last two buffers' threshold voltages chosen at the routed stage, which
  took the least room to the bounds between the levels from 1.3 to 9.8 ps but
  cost setup and the output budgets of the replay requests; not taken.
* ``021_release_1_2.rst``: the release run of version 1.2, the same layouts
  and figures as run 019, the top failing the release bars on its latency
  goals alone.
* ``022_clock_trims.rst``: threshold-voltage trims of the top's clock buffers
  and gates at the routed stage, which took the least room to the bounds
  between the levels from 1.3 to 10.7 ps with sign-off's extraction and
  raised the top's setup at SS, at the cost of 256 more hold cells on the
  decode inputs.
* ``023_whole_signoff_1_2_1.rst``: the whole sign-off with the clock trims,
  every step passing, the top open on its latency goals alone and 10.7 ps of
  least room to the bounds between the levels; ``runs/signoff.csv`` comes from
  it.
* ``024_release_1_2_1.rst``: the release run of version 1.2.1, the same
  layouts and figures as run 023, the top failing the release bars on its
  latency goals alone.
* ``025_spares_and_extraction.rst``: the spare clusters of both levels at
  placement, the late change on spares with the partition's base layers kept,
  the cause of the gap between the flow's extraction and sign-off's (where
  OpenROAD puts the coupling), and the clock trials that gave a partition's
  clock buffer a smaller drive.
* ``026_record_7773b0e.rst``: a record run failing flat timing's early bound
  at ``u_thread_7``, because the resized partition buffers' leaf nets were
  routed again; the fix routes only their output stubs.
* ``027_record_1_3.rst``: the record run of version 1.3, every step passing,
  the top open on its latency goals alone and 10.3 ps of least room to the
  bounds between the levels; ``runs/signoff.csv`` comes from it.
* ``028_release_1_3.rst``: the release run of version 1.3, the same layouts
  and figures as run 027, the top failing the release bars on its latency
  goals alone.
* ``029_assertions_in_scan_shift.rst``: the assertions of both levels that
  failed in scan shift, their fix and the testbench's scan shift case, and a
  whole sign-off with the fix that rebuilt run 028's layouts.
* ``030_record_1_3_1.rst``: the record run of version 1.3.1, the first with
  the scan shift case, every step passing and every figure as in run 027;
  ``runs/signoff.csv`` came out unchanged.
* ``031_release_1_3_1.rst``: the release run of version 1.3.1, the same
  layouts and figures as run 030, the top failing the release bars on its
  latency goals alone.

Other runs
----------

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Run
     - Commit
     - Result
   * - Testbench, the eleven runs of the list, about 9 s in Verilator
     - bench of 0509686 on the RTL of f09b348
     - All pass. The workload figures are in the DTB design plan, section
       "Flush-to-replay latency".
   * - Mutants of ``dtb_top``, sign-off check alone, 7 min
     - f09b348
     - 25 of 30 caught (26 needed) and 13 of 20 in control logic (14
       needed). Open, and better tests for the survivors are under way.
   * - Coverage, both levels
     - f09b348
     - Passes.
   * - Equivalence of the placed, scan-stitched ``dtb_thread`` netlist with
       the RTL
     - f09b348
     - Equal, in 5 s, with ``scan_en`` held at 0 and the SRAMs compared at
       their pins. This entry covers the partition only.
   * - The top and the late change rebuilt from the build of run 021 with the
       pin spans computed from the port counts (``make final-dtb_top eco``)
     - 22450ad
     - The top's floorplan, final DEF and GDS, the changed partition's final
       DEF and the changed top's GDS equal run 021's byte for byte; both
       spans come to 110 um.
