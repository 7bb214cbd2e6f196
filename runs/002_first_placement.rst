002: first placements
=====================

The first placements of both levels ran before commit c855b86. The partition
was placed alone, and the top placed eight copies of the partition's abstract
in one row. We wanted two things from them, the first partition port budgets
and the top's timing on the long wires of the strip.

For each partition port we took the part of the path inside the partition and
the part in the top. A path has 1,210 ps between two registers (the period
less the setup uncertainty). Every partition figure fits its share with room
to spare. The budgets in the partition's functional SDC (commit b2bcfea) are
first values taken from these placements.

.. list-table:: Port paths in the first placements (ps)
   :header-rows: 1
   :widths: 36 12 12 20 20

   * - Ports
     - Partition
     - Top
     - Top share (SDC)
     - Partition share
   * - ``enq_mask``, ``enq_tag``, ``enq_uop`` (in)
     - 115
     - 692
     - 750
     - 460
   * - ``enq_valid`` (in)
     - 134
     - 608
     - 850
     - 360
   * - ``fl_*``, ``ret_valid`` (in)
     - 135
     - 978
     - 750
     - 460
   * - ``rst_n`` (in)
     - 582
     - 475
     - 400
     - 810
   * - ``rpl_gnt`` (in)
     - 472
     - 819
     - 550
     - 660
   * - ``occ_rows`` (out)
     - 247
     - 116
     - 800
     - 410
   * - ``fl_nomatch``, ``ret_empty`` (out)
     - 162
     - 576
     - 800
     - 410
   * - ``rpl_req``, ``rpl_more``, ``rpl_first_new``, ``rpl_empty`` (out)
     - 226
     - 971
     - 850
     - 360
   * - stage register ``rpl_*`` (out)
     - 179
     - 1,330
     - 950
     - 260

The top read about -604 ps on ``core_clk`` after detailed placement, which had
no timing repair then. Its paths on the flush, reset, grant, request and
return wires were over their shares, and the return path alone took 1,330 ps
from the partition pin to the south register, more than a whole cycle. We
added setup repair to detailed placement, with no change to the logic (sizing
and buffering only, the pins kept, so the placed netlist still proves against
the RTL). The partition aims at 100 ps of margin for the late change, and the
top at 0. Setup repair is in the flow from commit 2b1dbec.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First placement
     - Commit f09b348
   * - ``dtb_top`` ``core_clk`` worst setup slack
     - about -604 ps
     - +153.4 ps
   * - ``dtb_thread`` ``core_clk`` worst setup slack
     - not recorded
     - +151.7 ps
   * - ``dtb_thread`` flush compare slack
     - not recorded
     - +178.8 ps

The later figures include the kept return stages (run 003) and the synthesis
margin as well, so the gain of setup repair alone was not measured.

Not checked
-----------

* The reports of these placements are not among those in the build folder,
  so this record quotes none, and their failing paths were not kept.
* The top's figures in the port table are from before setup repair, the
  ``rpl_gnt`` figure from before the grant copies beside each partition, and
  the stage register figure from before the kept return stages. The budgets
  are first values. They must be derived again from a repaired top placement,
  for each port as the worst of the eight placements (the far one for setup,
  the near one for hold).
* Minimum delays are zero, so hold budgets have not been set.
