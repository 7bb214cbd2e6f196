001: first synthesis
====================

The first synthesis ran on the RTL of commit 944a473, at the SS corner, before
synthesis mapped the core clock with its margin. The partition was
synthesized on its own, and the top with the partition as a black box. The
run was to replace the plan's cell estimate and to choose ``ROWS``.

.. list-table:: Plan and first synthesis
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Plan
     - ``dtb_thread``
     - ``dtb_top``
   * - Cells
     - 22,000 and 15,000
     - 8,694, with 8 SRAMs
     - 12,399, with 8 partitions
   * - Flops
     - 2,162 (partition, estimate)
     - 2,191
     - 3,064
   * - Clock gates
     -
     - 69
     - 65
   * - Cell area
     - 2,435 um² (partition, estimate, scan flops included)
     - 1,309.8 um²
     - 1,847 um²
   * - SLVT share
     - at most 32%
     - 0.20%
     - not recorded

The partition comes out at 40% of its planned size and the top at 83%. The
flops match the plan within 1.5%, so the gap is in the rest of the logic. The
plan had about 19,800 other cells, and synthesis gives about 6,400 (8,686
standard cells less 2,191 flops and 69 clock gates). The whole block is about
82,000 standard cells against the 191,000 of the requirements.

``ROWS`` is the one size parameter, and it is already at its upper bound of
64. Nothing can be added without logic that serves no function, and nothing
is cut. We corrected the planned size in the specification to the measured
one and derived the outline from the synthesized area, with the taps and
repair cells of the first placement (DTB design plan, section "Sizes and
margins"). With the smaller partition the 80 um pitch of the plan would have
left it at 46.6% utilization, so the pitch became 60.048 um, which is on the
strap grid but not on the 40 um pad grid.

.. list-table:: Outline before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan (estimate)
     - Flow settings of 2b1dbec
   * - Partition core
     - 70.04 x 117.18 um
     - 56.376 x 126.09 um
   * - Partition pitch
     - 80 um
     - 60.048 um
   * - Channel
     - 9.96 um
     - 2.808 um
   * - North and south bands
     - 25 and 30 um
     - 24.3 and 27.0 um
   * - Strip
     - 688.72 x 172.18 um
     - 726.84 x 181.71 um

The bands were recounted from the pin counts of the synthesized netlists at
the same time (593 wires north, 659 south).

Not checked
-----------

* The reports in the build folder are now those of commit f09b348, so this
  record quotes none, and the run's slack figures were not kept.
* The area derivation still rests on three estimates (clock tree, hold
  buffers in front of the SRAMs, repair after the tree), 323 um² together.
  The first routed run will check them.
* The feeds now alternate between two positions relative to the partitions.
  The IR analysis has not run (design review, finding 10).
