025: spare cells, the late change on spares, and the top's extraction
=====================================================================

Both levels gained spare clusters at ``2d126f1`` (DTB design plan, section
"Spare cells"), and the late change was rewritten to use them alone at
``113f509``. This record holds what decided the layout after that: the
clusters at placement, a record run of ``113f509`` that was stopped once the
partitions had signed off, the cause of the gap between the flow's extraction
and sign-off's, and the clock trims that followed at ``b10ab5d`` and
``7773b0e``. The layouts were built at 4 layout threads.

Spares at placement
-------------------

From ``reports/3_4_place.spares.txt`` of both levels at ``113f509``. The use
is that of M2 to M4 in the gcells under each cluster after a global route of
the placement, against the whole level.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 10 22 16 18

   * - Level
     - Cluster
     - Cells
     - Area (um²)
     - Placed extent (um), at
     - M2 to M4 use
     - Level's use
   * - ``dtb_thread``
     - ``compare``
     - 65
     - 7.80
     - 5.56 x 4.86 at (17.17, 57.24)
     - 68.9%
     - 68.4%
   * - ``dtb_thread``
     - ``pointers``
     - 35
     - 3.66
     - 3.94 x 3.78 at (25.97, 55.35)
     - 64.6%
     - 68.4%
   * - ``dtb_thread``
     - ``enqueue``
     - 19
     - 2.06
     - 3.29 x 2.16 at (26.73, 118.53)
     - 55.8%
     - 68.4%
   * - ``dtb_thread``
     - ``replay``
     - 19
     - 2.06
     - 2.81 x 2.16 at (26.35, 7.29)
     - 72.8%
     - 68.4%
   * - ``dtb_top``
     - ``flush``
     - 28
     - 3.02
     - 2.86 x 2.70 at (19.33, 81.54)
     - 34.9%
     - 67.9%
   * - ``dtb_top``
     - ``decode``
     - 29
     - 3.05
     - 3.02 x 2.97 at (403.49, 159.30)
     - 83.5%
     - 67.9%
   * - ``dtb_top``
     - ``return``
     - 29
     - 2.99
     - 3.24 x 2.97 at (359.21, 8.37)
     - 65.8%
     - 67.9%
   * - ``dtb_top``
     - ``counters``
     - 24
     - 2.62
     - 3.56 x 2.97 at (560.47, 12.15)
     - 73.6%
     - 67.9%
   * - ``dtb_top``
     - ``fabric``
     - 22
     - 2.36
     - 3.19 x 2.70 at (606.04, 36.18)
     - 44.9%
     - 67.9%

Every cluster stands within 1 um of the centre of its anchors but the top's
decode cluster, whose anchors' centre lies over the partition row at global
placement, where part of the stall logic stands until legalization; it stands
36 um from that centre, in the first clear rows of the north band, where the
broadcast makes the lower layers the busiest of the level. None overflows. Setup at SS at placement, from
``report_place.tcl`` on the placements of ``87264ee`` and ``113f509``:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Worst setup at SS, placement
     - 1.2.1
     - with spares
   * - Partition, ``core_clk``
     - +157.9 ps
     - +157.1 ps
   * - Partition, flush compare
     - +201.4 ps
     - +207.5 ps
   * - Top, ``core_clk``
     - +87.6 ps
     - +68.0 ps
   * - Top, ``fab_clk``
     - +615.5 ps
     - +627.1 ps

The top's worst path at placement is the input ``ret_thread[2]`` to
``u_flush_dist.thread_ret_valid[5]``, 400 um along the south band through two
AND3 gates and their buffers. No spare is on or beside it. The top's global
placement ran again on the new partition views, so this figure moves with the
placement as a whole.

The stopped record run
----------------------

``make signoff SIGNOFF_RECORD=1`` from a clean clone of ``113f509`` with an
empty build folder ran until both partition runs had ended and was then
stopped, because the extraction below changed the top. Its partition figures
stand, since the later commits change only the top's routed stage::

    SIGNOFF PASS dtb_thread: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtb_thread.eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 50 s

The changed partition keeps ``base_layers`` with the ports, pins, pin order,
outline, placement and clock tree: 0 cells added, removed, resized or moved, 61
nets routed again. The change used 20 spares (18 of the ``compare`` cluster and
two XNOR2 of ``pointers``, which were nearer to their tag registers), 0.3 to
17.5 um from the cells that each joins, and freed no cell. ``eco-spares-case``
passed: with the XNOR2 spares taken out the script stops at
``eco_retiring_tag_equal_0``. The top's runs were not finished.

Flow and sign-off extraction
----------------------------

On the routed top of 1.2.1 (run 024), timed with the same database and
libraries so that only the parasitics differ, every top register is clocked
later with sign-off's SPEF than with the flow's, by 0.7 to 8.6 ps at FF. The
counters' event registers move most:

.. list-table:: Clock arrival (ps), flow's timer on ``5_hold.odb``
   :header-rows: 1
   :widths: 34 10 18 18 20

   * - Register
     - Corner
     - Router's extraction
     - Sign-off's SPEF
     - OpenROAD's extraction of ``5_hold.def``
   * - ``u_counters.nomatch_event[6]``
     - FF
     - 230.93
     - 239.54
     - 239.54
   * - ``u_counters.rpl_event_thread[0]``
     - FF
     - 230.47
     - 238.96
     - 238.96
   * - ``u_config_cdc.watermark[4]``
     - FF
     - 240.52
     - 248.97
     - 248.97
   * - ``u_counters.nomatch_event[6]``
     - SS
     - 351.03
     - 360.05
     - 360.05

Total capacitance and resistance of the clock nets agree within 0.9 fF and 3%.
The difference is where the coupling sits. Sign-off's extraction (OpenROAD)
puts the whole coupling of each wire segment on the segment's far node and
keeps a straight run as one segment, while the router's extraction cuts the run
into pieces of about 49 ohm and spreads the coupling along it. On
``clknet_1_0_0_core_clk``, which carries the clock east from
``clkbuf_1_0_0_core_clk``, a 119.5 um M6 run is one 1,420 ohm resistor in
sign-off's file with all 8.04 fF of its coupling at the east end; its wire
delay at FF reads 24.1 ps against 20.1, which is 4.1 of the 8.6 ps at
``nomatch_event[6]``.

Each other candidate was run and changed nothing or moved away from sign-off:
corner scaling (sign-off's SS, TT and FF files are one file), cut resistances
(the router already has them), the database (the router's extraction of
sign-off's own DEF gives the flow's arrivals), the options ``-lef_res``,
``-max_res``, ``-cc_model``, ``-context_depth`` and ``-coupling_threshold``,
earlier extraction versions, per-corner reading and a coupling factor when
reading. OpenROAD's extraction of the flow's DEF gives sign-off's arrivals at
all 3,129 top registers, 0.00 ps apart. So from ``b10ab5d`` the top's routed
stage reads OpenROAD's extraction of its DEF (``flow/extract.tcl``), before
and after the hold repair, and the clock trims and the repair see what
sign-off sees.

Clock trims on sign-off's extraction
------------------------------------

On the top with spares the routed tree left -1.0 ps of least room to the
bounds between the levels. The trims of 1.2.1 reached 11.8 ps by the router's
extraction and 8.1 ps by OpenROAD's. The binding case was partition 4 at FF,
late: the south register set and the grants (``u_replay_return.part_grant[3]``,
``u_replay_arb.grant[6]``) stood 6.9 ps after the partition's mean, and the
partition's clock buffer was already at its slowest threshold voltage.

.. list-table:: Trials on the routed top of ``b10ab5d``, OpenROAD's extraction
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Change
     - Result
   * - 1
     - The score also counts eight times the least room over all
       partitions
     - 8.1 ps: no threshold voltage moves partition 4 further. Not taken.
   * - 2
     - A partition's clock buffer may also take a smaller drive in its
       place (``BUFx10``, ``BUFx8``, ``BUFx6f``)
     - 10.7 ps (partition 3 at FF, late); eight partition buffers resized,
       659 hold cells. Taken at ``7773b0e``.
   * - 3
     - Trial 2 with a cost in the score for a later clock at FF on the 672
       registers straight behind input ports
     - 10.7 ps, 651 hold cells, hold at FF +9.5 ps. Not taken.
   * - 4
     - Trial 2 with the top's hold margin at 12 ps in place of 15
     - 654 hold cells, hold at FF +12.5 ps. Not taken.

The hold cells of trial 2 are 659 by class: 527 at the decode register's
inputs, 121 at the flush and retirement registers, 11 on scan links (576:
461, 106 and 9 in 1.2.1). Before the repair the decode registers' inputs sit
about 10 ps above zero at FF, under the 15 ps margin, and take one cell each.
Neither the cost of trial 3 nor the lower margin of trial 4 moved them, so the
class follows the decode registers' place on the tree as it is built (up to
18.0 ps after the level's mean at FF before the trims, by OpenROAD's
extraction); it stays open.

Not run: sign-off of the top of ``113f509``, and flat timing of any of these
trials. The whole sign-off of ``7773b0e`` is run 026.
