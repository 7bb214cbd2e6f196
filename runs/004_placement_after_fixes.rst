004: placements after the fixes
===============================

Both levels were synthesized and placed through detailed placement at commit
f09b348. Three changes since the first runs are in. Synthesis maps the core
clock 250 ps tighter than its period (commit 792cfbf), each return chain stage
is a kept module (c855b86), and detailed placement repairs setup (2b1dbec).
Both levels meet the placement targets with room, and the partition's flush
compare keeps well over the 100 ps it needs for the late change.

.. list-table:: Synthesis, first run and f09b348
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``dtb_thread``, 944a473
     - ``dtb_thread``, f09b348
     - ``dtb_top``, 944a473
     - ``dtb_top``, f09b348
   * - Cells, SRAMs or partitions included
     - 8,694
     - 8,917
     - 12,399
     - 19,398
   * - Flops
     - 2,191
     - 2,202
     - 3,064
     - 3,105
   * - Clock gates
     - 69
     - 70
     - 65
     - 66
   * - Cell area
     - 1,309.8 um²
     - 1,323.2 um²
     - 1,847 um²
     - 2,299.7 um²
   * - SLVT share
     - 0.20%
     - 0.75%
     - not recorded
     - 0.03%

.. list-table:: Detailed placement at f09b348, SS, ideal clocks
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dtb_thread``
     - ``dtb_top``
   * - ``core_clk`` worst setup slack (target -62 ps)
     - +151.7 ps, output ``rpl_uop[506]``
     - +153.4 ps, ``u_flush_dist.thread_ret_valid[0]``
   * - ``fab_clk`` worst setup slack (target -125 ps)
     -
     - +604.6 ps
   * - Flush compare worst setup slack (target +100 ps)
     - +178.8 ps
     -
   * - TNS
     - 0
     - 0
   * - Global route overflow
     - 2 tracks
     - 61 tracks
   * - Placed area and utilization
     - 3,454 um², 48.6%
     - 61,983 um², 47.7%
   * - Scan chains
     - 550, 551, 550, 551 flops
     - 1,552 and 1,553 flops

From the placement reports (``build/*/logs/3_4_report.log``)::

    timing: core_clk worst setup slack 151.7 ps at rpl_uop[506]
    timing: flush compare worst setup slack 178.8 ps at u_row_state.occupancy[5]$_SDFF_PP0_/D

    timing: core_clk worst setup slack 153.4 ps at u_flush_dist.thread_ret_valid[0]$_SDFF_PP0_/D
    timing: fab_clk worst setup slack 604.6 ps at u_ahb_regs.phase[1]$_SDFFE_PP0P_/D

and from the partition's floorplan check
(``build/dtb_thread/reports/check_floorplan.txt``)::

    ok: utilization 48.6% now, 53.1% expected at the final layout (target 53% +- 2)
    ok: 4 chains of 550 551 550 551 flops hold all 2202 flops

The partition's worst path is its own output budget. The stage register drives
``rpl_uop[506]`` through one inverter in 108 ps against the 260 ps that the
950 ps output delay leaves, so the partition's worst slack moves with the
port budgets. The top's worst path runs from the ``ret_thread`` inputs to the
flush and retirement register. At global placement, before repair, the top
read -25.05 ps.

The placed, scan-stitched partition netlist proved equal to the RTL in 5 s,
with ``scan_en`` held at 0 and the SRAMs compared at their pins.

Not checked
-----------

* Hold was not measured, because the clock tree has not been built, and DRC
  was not measured, because nothing is routed.
* Paths through an SRAM rest on its typical-only view, derated by 10% each
  way, so their slack is an estimate.
* The partition's port budgets are still the first values of run 002. Flat
  timing across the two levels is not part of this run.
* The top's outputs have no slew limit in the SDC, so repair left its 534
  output ports unbuffered (the slowest, ``rpl_thread[2]``, at 166 ps of
  slew).
* Against the first synthesis the partition has 11 more flops and the top 41
  more, with unchanged RTL in the partition. We have not traced them.
* This record has no equivalence result for the top's placed netlist.
